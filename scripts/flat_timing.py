#!/usr/bin/env python3
"""Times the whole block flat, the top with eight copies of the partition, in both modes at the slow and fast corners."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
THREADS = 4
SESSIONS_AT_ONCE = 4
TIMEOUT_S = 3600
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
# slack beyond this means that no path was timed
NO_PATH_PS = 1e12
# the versions that sign-off reads; the kit's second fast RVT SIMPLE library overlaps the first
LIBRARY_VERSIONS = (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"))


def libraries(code):
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, version in LIBRARY_VERSIONS:
            files.append(os.path.join(folder, "asap7sc7p5t_%s_%s_%s_nldm_%s.lib.gz" % (group, flavour, code, version)))
        files.append(os.path.join(folder, "asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib" % (flavour, code)))
    # the register files have one typical view, read last for its units
    files += [os.path.join(folder, "fakeregfile_64x64.lib"), os.path.join(folder, "fakeregfile_128x64.lib")]
    return files


def reference_pins(path):
    """{clock: register clock pin} that the top's sign-off measured its port budgets from."""
    found = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")) or "-reference_pin" not in line:
                continue
            match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]", line)
            if not match:
                raise ValueError("unparsed port delay in %s: %s" % (path, line.strip()))
            found.setdefault(match.group(1), set()).add(match.group(2))
    several = [clock for clock, pins in found.items() if len(pins) != 1]
    if several:
        raise ValueError("%s gives %s more than one reference pin" % (path, ", ".join(sorted(several))))
    return {clock: pins.pop() for clock, pins in found.items()}


def session(job):
    mode, corner, environment, log = job
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", SCRIPT],
                                    env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = open(log).read() if os.path.isfile(log) else ""
    figures = {}
    for kind in ("setup", "hold"):
        found = re.search(r"^flat %s %s %s (\S+) ps$" % (mode, corner, kind), text, re.M)
        figures[kind] = float(found.group(1)) if found and re.fullmatch(r"-?[\d.]+(e[-+]?\d+)?", found.group(1)) else None
    done = re.search(r"^flat %s %s done$" % (mode, corner), text, re.M) is not None
    return mode, corner, code, done, figures, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="a")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition-netlist", help="default: the partition's final netlist from sign-off")
    parser.add_argument("--top-netlist", help="default: the top's final netlist from sign-off")
    parser.add_argument("--trial", action="store_true",
                        help="time given netlists without parasitics; never a pass")
    parser.add_argument("--partition-signoff", help="sign-off's run of the partition; default: its run of the revision")
    parser.add_argument("--top-signoff", help="sign-off's run of the top; default: its run of the revision")
    parser.add_argument("--sdc", default="constraints/lsq_top.sdc")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    args = parser.parse_args()

    partition_dir = args.partition_signoff or os.path.join(args.build, "signoff", "lsq_bank-%s" % args.revision)
    top_dir = args.top_signoff or os.path.join(args.build, "signoff", "lsq_top-%s" % args.revision)
    label = os.path.basename(os.path.normpath(top_dir)) if args.top_signoff else "revision %s" % args.revision
    partition_netlist = args.partition_netlist or os.path.join(partition_dir, "layout", "final.v")
    top_netlist = args.top_netlist or os.path.join(top_dir, "layout", "final.v")
    needed = [partition_netlist, top_netlist, args.sdc]
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    if not args.trial:
        needed += [os.path.join(folder, "parasitics", "%s.spef" % CORNERS[corner])
                   for folder in (partition_dir, top_dir) for corner in corners]
    for corner in corners:
        needed += libraries(CORNERS[corner])
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print("FAIL flat timing: %d inputs missing, first %s" % (len(missing), missing[0]))
        return 1

    # The port budgets count from the mean arrival at the top's own registers.
    # Flat, the partitions' registers would join that mean, so the reference
    # pins are taken from the top's sign-off of the same mode and corner.
    references = {}
    if not args.trial:
        for mode in modes:
            for corner in corners:
                path = os.path.join(top_dir, "timing", mode, CORNERS[corner], "effective.sdc")
                try:
                    references[mode, corner] = reference_pins(path)
                except (OSError, ValueError) as error:
                    print("FAIL flat timing: no reference pins for %s %s: %s" % (mode, corner, error))
                    return 1
                print("%s %s: reference %s" % (mode, corner, ", ".join(
                    "%s at %s" % item for item in sorted(references[mode, corner].items())) or "none"))

    os.makedirs(args.out, exist_ok=True)
    jobs = []
    for mode in modes:
        for corner in corners:
            environment = dict(os.environ)
            environment["FLAT_REFERENCE"] = " ".join(
                "%s %s" % item for item in sorted(references.get((mode, corner), {}).items()))
            environment.update({
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_LIBS": " ".join(libraries(CORNERS[corner])),
                "FLAT_PARTITION_NETLIST": partition_netlist,
                "FLAT_TOP_NETLIST": top_netlist,
                "FLAT_SDC": args.sdc,
                "FLAT_TOP_SPEF": "" if args.trial else os.path.join(top_dir, "parasitics", "%s.spef" % CORNERS[corner]),
                "FLAT_PARTITION_SPEF": "" if args.trial else os.path.join(partition_dir, "parasitics",
                                                                           "%s.spef" % CORNERS[corner]),
            })
            jobs.append((mode, corner, environment, os.path.join(args.out, "%s_%s.log" % (mode, corner))))
    with ThreadPoolExecutor(SESSIONS_AT_ONCE) as pool:
        results = list(pool.map(session, jobs))

    faults = []
    worst = {"setup": None, "hold": None}
    for mode, corner, code, done, figures, seconds in results:
        words = ", ".join("%s %s ps" % (kind, "?" if value is None else "%.1f" % value) for kind, value in figures.items())
        print("%s %s: %s (%.0f s)" % (mode, corner, words, seconds))
        if code != 0 or not done:
            faults.append("%s %s did not finish (exit %s), see %s_%s.log" % (mode, corner, code, mode, corner))
            continue
        for kind, value in figures.items():
            if value is None or abs(value) > NO_PATH_PS:
                faults.append("%s %s: no %s slack was reported" % (mode, corner, kind))
            else:
                if worst[kind] is None or value < worst[kind][0]:
                    worst[kind] = (value, mode, corner)
                if value < 0:
                    faults.append("%s %s: %s slack %.1f ps" % (mode, corner, kind, value))
    for fault in faults:
        print("FAIL %s" % fault)
    words = ", ".join("worst %s %.1f ps (%s %s)" % (kind, *found) for kind, found in worst.items() if found)
    if args.trial:
        print("FAIL flat timing: a trial without parasitics, %s" % (words or "no figure"))
        return 1
    print("%s flat timing of %s: %s" % ("FAIL" if faults else "PASS", label, words or "no figure"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
