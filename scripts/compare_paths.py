#!/usr/bin/env python3
"""Compares the layout flow's slack with sign-off's on the worst paths that start at the partitions' pins."""
import argparse
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def signoff_paths(run, side, prefix):
    corner = "SS" if side == "max" else "FF"
    paths = {}
    try:
        lines = open(f"{run}/timing/func/{corner}/sta.tsv").read().splitlines()
    except OSError as error:
        fail(f"no sign-off paths: {error}")
    for line in lines:
        words = line.split("\t")
        if words[0] != "slack" or words[1] != side or words[2] not in ("setup", "hold"):
            continue
        slack, end, start = float(words[4]) * 1000, words[5], words[6]
        if start.startswith(prefix) and (end not in paths or slack < paths[end][0]):
            paths[end] = (slack, start)
    return paths


def flow_paths(path, side):
    paths = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no flow paths: {error}")
    for line in lines:
        words = line.split("\t")
        if len(words) != 4:
            fail(f"unread line in {path}: {line}")
        if words[0] == side:
            paths.setdefault(words[2], {})[words[3]] = float(words[1])
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_run")
    parser.add_argument("flow_paths")
    parser.add_argument("--prefix", default="u_bank", help="startpoints that are partition pins")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--limit", type=float, default=3.0, help="largest difference in ps")
    args = parser.parse_args()

    worst_gap = 0.0
    for side, label in (("max", "SS setup"), ("min", "FF hold")):
        signoff = signoff_paths(args.signoff_run, side, args.prefix)
        flow = flow_paths(args.flow_paths, side)
        if not signoff or not flow:
            fail(f"{label}: no paths read")
        print(f"{label}: the {args.count} worst paths from {args.prefix}* by sign-off")
        print("| endpoint | startpoint | sign-off (ps) | flow (ps) | flow - sign-off (ps) |")
        print("|---|---|---:|---:|---:|")
        for end, (slack, start) in sorted(signoff.items(), key=lambda item: item[1][0])[:args.count]:
            starts = flow.get(end)
            if not starts:
                fail(f"{label}: the flow has no path from a partition pin to {end}")
            mine_start, mine = min(starts.items(), key=lambda item: item[1])
            note = "" if mine_start == start else f" (flow: {mine_start})"
            gap = mine - slack
            worst_gap = max(worst_gap, abs(gap))
            print(f"| {end} | {start}{note} | {slack:.1f} | {mine:.1f} | {gap:+.1f} |")
        print()
    if worst_gap > args.limit:
        fail(f"the flow differs from sign-off by {worst_gap:.1f} ps, more than {args.limit} ps")
    print(f"PASS the flow is within {worst_gap:.1f} ps of sign-off (limit {args.limit} ps)")


if __name__ == "__main__":
    main()
