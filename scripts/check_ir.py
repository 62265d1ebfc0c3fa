#!/usr/bin/env python3
"""Adds the partition's and the top's worst static drop on each supply net and holds the sum to the block's limit."""

import argparse
import json
import os
import re
import sys
import tomllib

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
    parser.add_argument("--partition-limits", help="the partition's limits file, whose ir_drop_pct is its share")
    parser.add_argument("--top-limits", help="the top's limits file, whose ir_drop_pct is its share")
    args = parser.parse_args()

    try:
        partition = drops(args.partition)
        top = drops(args.top)
        shares = []
        for level, found, path in (("partition", partition, args.partition_limits), ("top", top, args.top_limits)):
            if path:
                with open(path, "rb") as handle:
                    shares.append((level, found, float(tomllib.load(handle)["limits"]["ir_drop_pct"])))
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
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

    # each level against its own share, where the limits files are given
    over_share = False
    for level, found, limit in shares:
        over = any(value > limit for value in found.values())
        over_share = over_share or over
        print("%s IR drop of the %s: %s (limit %.1f%%)" % ("FAIL" if over else "PASS", level, ", ".join(
            "%s %.2f%%" % (net, found[net]) for net in sorted(found)), limit))

    print("%s IR drop across levels: %s (limit %.1f%% of the supply)"
          % ("FAIL" if faults else "PASS", ", ".join(figures), LIMIT_PCT))
    return 1 if faults or over_share else 0


if __name__ == "__main__":
    sys.exit(main())
