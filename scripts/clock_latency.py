#!/usr/bin/env python3
"""Clock latency of the top's register groups and partition clock pins in a sign-off run, func mode."""

import argparse
import collections
import os
import re
import statistics
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
TIMEOUT_S = 600
# register groups read separately from their unit
NAMED = (("u_csr.read_data", "u_csr.read_data"),)


class Unparsed(Exception):
    pass


def group_of(pin):
    for prefix, name in NAMED:
        if pin.startswith(prefix):
            return name
    head = pin.split("/")[0]
    return head.split(".")[0] if "." in head else "top level"


def sinks(session):
    """{(clock, group): [latency ps]} from sign-off's sink rows."""
    groups = collections.defaultdict(list)
    path = os.path.join(session, "sta.tsv")
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("sink\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Unparsed("%s line %d: %s" % (path, number, line.strip()))
            groups[(fields[1], group_of(fields[2]))].append(float(fields[3]) * 1000)
    if not groups:
        raise Unparsed("%s has no sink rows" % path)
    return groups


def partition_pins(run, session, log):
    """{pin: latency ps}, the mean of the early and late rising arrival."""
    match = re.search(r'^set ::so::libs \[list ((?:"[^"]+" ?)+)\]$', open(os.path.join(session, "sta.tcl")).read(), re.M)
    if not match:
        raise Unparsed("%s: no Liberty list" % session)
    environment = {"CLOCK_LIBS": "\n".join(re.findall(r'"([^"]+)"', match.group(1))),
                   "CLOCK_NETLIST": os.path.join(run, "layout", "final.v"),
                   "CLOCK_SDC": os.path.join(session, "effective.sdc"),
                   "CLOCK_SPEF": os.path.join(run, "parasitics", os.path.basename(session) + ".spef")}
    for name in ("CLOCK_NETLIST", "CLOCK_SDC", "CLOCK_SPEF"):
        if not os.path.isfile(environment[name]):
            raise Unparsed("%s is missing" % environment[name])
    with open(log, "w") as handle:
        subprocess.run(["sta", "-threads", "2", "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, "clock_pins.tcl")],
                       env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    text = open(log).read()
    if not re.search(r"^clock pins done$", text, re.M) or not re.search(r"^units ns$", text, re.M):
        raise Unparsed("the timer stopped or did not work in ns, see %s" % log)
    pins = {}
    for pin, report in re.findall(r"^pin (\S+)\n(.*?)(?=^pin |^clock pins done)", text, re.M | re.S):
        match = re.search(r"^\(core_clk \^\) r (-?\d+\.\d+):(-?\d+\.\d+) ", report, re.M)
        if not match:
            raise Unparsed("no rising arrival of core_clk at %s, see %s" % (pin, log))
        pins[pin] = (float(match.group(1)) + float(match.group(2))) / 2 * 1000
    if len(pins) != 8:
        raise Unparsed("%d of 8 partition clock pins, see %s" % (len(pins), log))
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a top-level sign-off run folder")
    parser.add_argument("--log-dir", required=True)
    args = parser.parse_args()
    os.makedirs(args.log_dir, exist_ok=True)
    try:
        for corner in ("SS", "FF"):
            session = os.path.join(args.run, "timing", "func", corner)
            groups = sinks(session)
            print("%s, registers: clock, group, count, min / mean / max ps" % corner)
            every = collections.defaultdict(list)
            for (clock, group), values in sorted(groups.items()):
                every[clock] += values
                print("  %s %s %d %.1f / %.1f / %.1f" % (clock, group, len(values), min(values), statistics.mean(values), max(values)))
            for clock, values in sorted(every.items()):
                print("  %s all %d %.1f / %.1f / %.1f, spread %.1f" % (clock, len(values), min(values), statistics.mean(values),
                                                                     max(values), max(values) - min(values)))
            pins = partition_pins(args.run, session, os.path.join(args.log_dir, "clock_pins_%s.log" % corner))
            print("%s, partition clock pins: %s" % (corner, ", ".join("%s %.1f" % (pin.split("/")[0], value)
                                                                      for pin, value in sorted(pins.items()))))
    except (Unparsed, OSError, subprocess.TimeoutExpired) as error:
        print("clock latency: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
