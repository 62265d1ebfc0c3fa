#!/usr/bin/env python3
"""Adds the partition's and the top's worst static drop on each supply net and holds the sum to the block's limit."""

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
ITEM = re.compile(r"drop/(\S+)")
# the sign-off report gives each net as "1.234 % (at most 2), 8.6 mV at INSTANCE (X, Y)"
FIGURE = re.compile(r"^\s*(\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) % \(at most ")


def drops(path):
    """{net: percent} of one level's sign-off report."""
    if not os.path.isfile(path):
        raise ValueError("no sign-off report %s" % path)
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("%s has no ir check; it was not run" % path)
    found = {}
    for item in check.get("items", []):
        name = ITEM.fullmatch(item.get("name", ""))
        if not name:
            continue
        value = FIGURE.match(item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise ValueError("%s: %s has no figure (%s)" % (path, item.get("name"), item.get("text", "")))
        found[name.group(1)] = float(value.group(1))
    if not found:
        raise ValueError("%s: the ir check has no drop item" % path)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off")
    args = parser.parse_args()

    try:
        partition = drops(args.partition)
        top = drops(args.top)
    except (OSError, ValueError) as error:
        print("FAIL IR drop across levels: %s" % error)
        return 1
    if set(partition) != set(top):
        print("FAIL IR drop across levels: supply nets differ, partition %s, top %s"
              % (", ".join(sorted(partition)), ", ".join(sorted(top))))
        return 1

    faults = []
    figures = []
    for net in sorted(partition):
        total = partition[net] + top[net]
        figures.append("%s %.2f%% + %.2f%% = %.2f%%" % (net, partition[net], top[net], total))
        if total > LIMIT_PCT:
            faults.append(net)
    print("%s IR drop across levels: %s (limit %.1f%% of the supply)"
          % ("FAIL" if faults else "PASS", ", ".join(figures), LIMIT_PCT))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
