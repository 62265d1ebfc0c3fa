#!/usr/bin/env python3
"""Derives the endpoints of every timing exception of a revision from its layout, and compares them with the table and with sign-off's audit."""

import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_exceptions import CheckError, read_config, substitute, tcl_words  # noqa: E402

LEVELS = ("lsq_top", "lsq_bank")
MODES = ("func", "shift", "merged")
SIGNOFF_MODES = ("func", "shift")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "exception_endpoints.tcl")
FLAGS = ("-setup", "-hold", "-rise", "-fall")
OBJECTS = ("-from", "-through", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
           "-fall_through")


def layout_of(level, revision):
    """The DEF that sign-off's configuration of the level reads for the revision."""
    documents, variables = read_config("signoff/%s.toml" % level, revision)
    files = {}
    for _, document in documents:
        files.update(document.get("files", {}))
    if "def" not in files:
        raise CheckError("signoff/%s.toml names no files.def" % level)
    return substitute(files["def"], variables)


def first_pattern(word):
    """The first name that a get_ command or a bare word names."""
    if word.startswith("[") and word.endswith("]"):
        words = [part for part in tcl_words(word[1:-1])[1:] if not part.startswith("-")]
        if not words:
            raise CheckError("no name in %s" % word)
        word = words[0]
    return word.strip("{}").split()[0].replace("\\", "")


def command_text(site):
    """The command that starts at FILE:LINE, continuation lines joined."""
    path, line = site.rsplit(":", 1)
    lines = open(path).read().splitlines()
    index, text = int(line) - 1, ""
    while index < len(lines):
        part = lines[index].strip()
        if part.endswith("\\"):
            text += part[:-1] + " "
            index += 1
            continue
        return text + part
    raise CheckError("%s runs past the end of the file" % site)


def row_key(site):
    """An exception as the table names it: its command, flags and the first name of each object option."""
    words = tcl_words(command_text(site))
    if words[0] == "set_case_analysis":
        return "set_case_analysis %s %s" % (words[1], first_pattern(words[2]))
    key = [words[0]]
    key += [word for word in words[1:] if word in FLAGS]
    for index, word in enumerate(words[:-1]):
        if word in OBJECTS:
            key += [word, first_pattern(words[index + 1])]
    return " ".join(key)


def run_session(name, environment, out):
    log = os.path.join(out, name + ".log")
    command = ["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", SCRIPT]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    return read_session(log, status)


def read_session(log, status):
    """{(mode, site): (command, count)} of one session's log."""
    rows, declared, done = {}, None, False
    for line in open(log):
        fields = line.rstrip("\n").split("\t")
        match = re.match(r"exceptions: .* (\d+) exceptions of ", line)
        if match:
            declared = int(match.group(1))
        elif line.startswith("exceptions: done"):
            done = True
        elif fields[0] == "exception":
            if len(fields) != 5 or not fields[4].isdigit() or fields[2] == "?":
                raise CheckError("%s: unparsed line: %s" % (log, line.strip()))
            rows[(fields[1], os.path.relpath(fields[2].rsplit(":", 1)[0]) + ":" + fields[2].rsplit(":", 1)[1])] = \
                (fields[3], int(fields[4]))
    if status or not done or declared is None:
        raise CheckError("%s: the timer stopped (exit %d) before it counted every exception" % (log, status))
    if declared != len(rows):
        raise CheckError("%s: %d exceptions read, %d counted" % (log, declared, len(rows)))
    return rows


def read_audit(path):
    """{site: count} of the covers rows of one audit.tsv."""
    if not os.path.exists(path):
        raise CheckError("%s does not exist" % path)
    rows, ended = {}, False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "covers":
            if len(fields) != 4 or not fields[3].isdigit():
                raise CheckError("%s: unparsed covers row: %s" % (path, line.strip()))
            site = fields[2].split("|")[0]
            rows[os.path.relpath(site.rsplit(":", 1)[0]) + ":" + site.rsplit(":", 1)[1]] = int(fields[3])
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise CheckError("%s has no end row, so the audit did not finish" % path)
    return rows


def read_table(path, revision):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if revision not in (reader.fieldnames or []):
            raise CheckError("%s has no column for revision %s" % (path, revision))
        for number, row in enumerate(reader, 2):
            key = (row["level"], row["mode"], row["constraint"])
            if key in rows or not (row[revision] or "").isdigit():
                raise CheckError("%s line %d: a repeated row or no count for revision %s" % (path, number, revision))
            rows[key] = int(row[revision])
    if not rows:
        raise CheckError("%s holds no rows" % path)
    return rows


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="a")
    parser.add_argument("--table", default="doc/timing_exceptions.csv")
    parser.add_argument("--sdc", default="constraints/lsq_top.sdc", help="the top's constraints to count")
    parser.add_argument("--out", default=None)
    args = parser.parse_args()
    out = args.out or "build/exceptions/%s" % args.revision
    os.makedirs(out, exist_ok=True)
    label = "exception endpoints of revision %s" % args.revision
    failures = []
    try:
        table = read_table(args.table, args.revision)
        layouts = {level: layout_of(level, args.revision) for level in LEVELS}
        sdcs = {"lsq_top": args.sdc, "lsq_bank": "constraints/lsq_bank.sdc"}
        compare_audit = os.path.abspath(args.sdc) == os.path.abspath("constraints/lsq_top.sdc")
        sessions = {}
        for level in LEVELS:
            stem = layouts[level][:-len(".def")]
            for path in (layouts[level], stem + ".v", stem + ".spef", sdcs[level]):
                if not os.path.exists(path):
                    raise CheckError("%s does not exist" % path)
            for mode in MODES:
                sessions[(level, mode)] = {"EXCEPTION_LEVEL": level, "EXCEPTION_REV": args.revision,
                                           "EXCEPTION_MODE": mode, "EXCEPTION_NETLIST": stem + ".v",
                                           "EXCEPTION_SPEF": stem + ".spef", "EXCEPTION_SDC": sdcs[level]}

        # sign-off's audit, and the layout that it was made of
        audits, audit_sessions = {}, {}
        if compare_audit:
            for level in LEVELS:
                run = "build/signoff/%s-%s" % (level, args.revision)
                report = os.path.join(run, "report.json")
                if not os.path.exists(report):
                    raise CheckError("%s does not exist" % report)
                inputs = json.load(open(report)).get("inputs", {})
                audited = [path for path in inputs if path.endswith(".def") and "/%s/" % level in path]
                # a run with a [frozen] table also names the layout that it started from
                if layouts[level] in audited:
                    audited = [layouts[level]]
                if len(audited) != 1:
                    raise CheckError("%s names %d layouts of %s" % (report, len(audited), level))
                if inputs.get(sdcs[level]) != sha256(sdcs[level]):
                    raise CheckError("%s read another %s than the one committed" % (run, sdcs[level]))
                audits[level] = {mode: read_audit(os.path.join(run, "timing", mode, "SS", "audit.tsv"))
                                 for mode in SIGNOFF_MODES}
                if audited[0] == layouts[level]:
                    print("%s: sign-off's audit in %s is of the layout counted here, %s" % (label, run, layouts[level]))
                    continue
                print("note: sign-off's audit in %s is of %s, not of %s, so its covers rows are compared with a "
                      "session of this script on sign-off's netlist of that layout" % (run, audited[0], layouts[level]))
                for mode in SIGNOFF_MODES:
                    audit_sessions[(level, mode)] = {
                        "EXCEPTION_LEVEL": level, "EXCEPTION_REV": args.revision, "EXCEPTION_MODE": mode,
                        "EXCEPTION_NETLIST": os.path.join(run, "layout", "final.v"),
                        "EXCEPTION_SPEF": os.path.join(run, "parasitics", "SS.spef"), "EXCEPTION_SDC": sdcs[level]}
                    for path in (audit_sessions[(level, mode)]["EXCEPTION_NETLIST"],
                                 audit_sessions[(level, mode)]["EXCEPTION_SPEF"]):
                        if not os.path.exists(path):
                            raise CheckError("%s does not exist" % path)
        else:
            print("note: %s is not the SDC that sign-off read, so sign-off's audit is not compared" % args.sdc)

        # one timer session of one thread for each level and mode
        jobs = {("layout",) + key: environment for key, environment in sessions.items()}
        jobs.update({("audit",) + key: environment for key, environment in audit_sessions.items()})
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
            futures = {key: pool.submit(run_session, "-".join(key), environment, out) for key, environment in jobs.items()}
            results = {key: future.result() for key, future in futures.items()}
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print("FAIL %s: %s" % (label, error))
        sys.exit(1)

    # sign-off's covers rows against this script's sessions on the same layout
    for level, modes in audits.items():
        for mode, audit in modes.items():
            source = ("audit", level, mode) if ("audit", level, mode) in results else ("layout", level, mode)
            own = {site: count for (_, site), (command, count) in results[source].items()
                   if command != "set_case_analysis"}
            for site in sorted(set(audit) | set(own)):
                if audit.get(site) != own.get(site):
                    failures.append("%s %s %s: sign-off's audit gives %s, this script's session %s" % (
                        level, mode, site, audit.get(site, "no row"), own.get(site, "no row")))
            print("%s %s: %d covers rows of sign-off's audit, %d of them equal to this script's count" % (
                level, mode, len(audit), sum(1 for site in audit if audit[site] == own.get(site))))

    # the table against the final layout
    derived, exceptions, excepted = {}, set(), 0
    try:
        for level in LEVELS:
            signoff_keys = set()
            for mode in MODES:
                for (row_mode, site), (command, count) in sorted(results[("layout", level, mode)].items()):
                    key = row_key(site)
                    if mode in SIGNOFF_MODES:
                        signoff_keys.add(key)
                        if level == "lsq_top":
                            exceptions.add(site)
                            excepted += count if command != "set_case_analysis" else 0
                    elif key in signoff_keys:
                        continue
                    if (level, mode, key) in derived:
                        raise CheckError("%s %s: two exceptions are both %s" % (level, mode, key))
                    derived[(level, mode, key)] = (count, site)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print("FAIL %s: %s" % (label, error))
        sys.exit(1)

    with open(os.path.join(out, "derived.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "mode", "constraint", "site", args.revision])
        for (level, mode, key), (count, site) in derived.items():
            writer.writerow([level, mode, key, site, count])
    for key in sorted(set(table) | set(derived)):
        level, mode, constraint = key
        expected = table.get(key)
        found = derived[key][0] if key in derived else None
        print("%-8s %-6s %-72s table %6s  derived %6s" % (level, mode, constraint, expected, found))
        if expected is None:
            failures.append("%s %s %s (%s) has no row in %s" % (level, mode, constraint, derived[key][1], args.table))
        elif found is None:
            failures.append("%s %s %s of %s was not derived" % (level, mode, constraint, args.table))
        elif expected != found:
            failures.append("%s %s %s: %d endpoints, the table gives %d" % (level, mode, constraint, found, expected))
    print("%s: sign-off would count %d exceptions and %d excepted endpoints at the top" % (
        label, len(exceptions), excepted))
    for failure in failures:
        print("FAIL %s: %s" % (label, failure))
    if failures:
        sys.exit(1)
    print("PASS %s: %d rows of %s derived again from %s" % (label, len(table), args.table, layouts["lsq_top"]))


if __name__ == "__main__":
    main()
