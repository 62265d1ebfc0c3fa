#!/usr/bin/env python3
"""Sorts the endpoint slacks of one level into path classes, at the grade and at 900 MHz."""

import argparse
import os
import re
import sys

PARTITION_CLASSES = ("register to register", "register files", "input ports", "output ports")
TOP_PORT_GROUPS = ("ldi", "sti", "ldv", "stv", "fwd", "rob_", "viol", "apb_p")
TOP_CLASSES = TOP_PORT_GROUPS + ("test and reset ports", "channels", "resolver", "retire broadcast", "top registers")
PARTITION_PIN = re.compile(r"^u_bank\d+/")
TIED_PORTS = re.compile(r"^bank_id\[")


def is_port(name):
    return "/" not in name


def partition_class(row):
    start, start_cell, end, end_cell = row["startpoint"], row["start_cell"], row["endpoint"], row["end_cell"]
    if is_port(start) and TIED_PORTS.match(start):
        return "bank_id"
    if is_port(start):
        return "input ports"
    if is_port(end):
        return "output ports"
    if start_cell.startswith("fakeregfile") or end_cell.startswith("fakeregfile"):
        return "register files"
    return "register to register"


def top_class(row):
    start, end = row["startpoint"], row["endpoint"]
    for name in (start, end):
        if is_port(name):
            for group in TOP_PORT_GROUPS:
                if name.startswith(group):
                    return group
    if is_port(start) or is_port(end):
        return "test and reset ports"
    if start.startswith("u_resolver.") or end.startswith("u_resolver."):
        return "resolver"
    if start.startswith("u_rob.") and PARTITION_PIN.match(end):
        return "retire broadcast"
    if PARTITION_PIN.match(start) or PARTITION_PIN.match(end):
        return "channels"
    return "top registers"


def read_endpoints(path, listing, side):
    """{endpoint: row} of one listing and side, each endpoint at its worst path."""
    if not os.path.isfile(path):
        raise SystemExit("FAIL no endpoint listing %s" % path)
    worst = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["listing", "side", "slack_ps"]:
            raise SystemExit("FAIL %s is no endpoint listing" % path)
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["listing"] != listing or row["side"] != side:
                continue
            row["slack_ps"] = float(row["slack_ps"])
            known = worst.get(row["endpoint"])
            if known is None or row["slack_ps"] < known["slack_ps"]:
                worst[row["endpoint"]] = row
    return worst


def summarize(endpoints, classify, classes):
    found = {name: {"endpoints": 0, "failing": 0, "worst": None} for name in classes}
    for row in endpoints.values():
        name = classify(row)
        if name not in found:
            raise SystemExit("FAIL %s -> %s falls in no class of this table (%s)" % (row["startpoint"], row["endpoint"], name))
        entry = found[name]
        entry["endpoints"] += 1
        if row["slack_ps"] < 0:
            entry["failing"] += 1
        if entry["worst"] is None or row["slack_ps"] < entry["worst"]["slack_ps"]:
            entry["worst"] = row
    return found


def slack_text(entry):
    return "%.1f" % entry["worst"]["slack_ps"] if entry["worst"] else "-"


def path_text(entry):
    row = entry["worst"]
    return "%s -> %s" % (row["startpoint"], row["endpoint"]) if row else "-"


def table(title, grade, classes, now, before, out):
    out.append(title)
    columns = ("class", "endpoints", "failing", "worst %s" % grade, "worst 900", "loss")
    rows = []
    for name in classes:
        here, there = now[name], before[name]
        loss = ""
        if here["worst"] and there["worst"]:
            loss = "%.1f" % (there["worst"]["slack_ps"] - here["worst"]["slack_ps"])
        rows.append((name, str(here["endpoints"]), str(here["failing"]), slack_text(here), slack_text(there), loss))
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(len(columns))]
    for row in [columns] + rows:
        out.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                             for index, (cell, width) in enumerate(zip(row, widths))))
    out.append("")
    out.append("worst path of each class at %s" % grade)
    for name in classes:
        if now[name]["worst"]:
            out.append("  %-22s %8s  %s" % (name, slack_text(now[name]), path_text(now[name])))
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--grade", default="950")
    parser.add_argument("--setup", required=True, help="endpoint listing of the slow corner at the grade")
    parser.add_argument("--hold", required=True, help="endpoint listing of the fast corner at the grade")
    parser.add_argument("--setup-900", required=True)
    parser.add_argument("--hold-900", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="class table, also printed")
    args = parser.parse_args()

    classify, classes = (partition_class, PARTITION_CLASSES) if args.level == "partition" else (top_class, TOP_CLASSES)
    lines = []
    if args.title:
        lines += [args.title, ""]
    # The partition's setup tables leave out the tied bank_id pins, whose
    # paths are listed alone and without their false path below.
    setup_listing = "excepted" if args.level == "partition" else "all"
    hold_classes = classes + ("bank_id",) if args.level == "partition" else classes
    listings = {}
    for key, path, listing, side in (("setup", args.setup, setup_listing, "setup"), ("hold", args.hold, "all", "hold"),
                                     ("setup_900", args.setup_900, setup_listing, "setup"),
                                     ("hold_900", args.hold_900, "all", "hold")):
        listings[key] = read_endpoints(path, listing, side)
        if not listings[key]:
            raise SystemExit("FAIL %s holds no %s endpoint in its %s listing" % (path, side, listing))

    for side, corner, names in (("setup", "SS", classes), ("hold", "FF", hold_classes)):
        now = summarize(listings[side], classify, names)
        before = summarize(listings[side + "_900"], classify, names)
        table("%s at %s, %s MHz against 900 MHz (ps)" % (side, corner, args.grade), args.grade, names, now, before, lines)

    if args.level == "partition":
        now = read_endpoints(args.setup, "tied", "setup")
        before = read_endpoints(args.setup_900, "tied", "setup")
        if not now or not before:
            raise SystemExit("FAIL the listings hold no setup path from bank_id without its false path")
        tied = ["bank_id"]
        table("setup at SS from bank_id without the false path, %s MHz against 900 MHz (ps)" % args.grade,
              args.grade, tied, summarize(now, lambda row: "bank_id", tied),
              summarize(before, lambda row: "bank_id", tied), lines)
        lines.append("%d endpoints timed from bank_id" % len(now))
        lines.append("")

    text = "\n".join(lines)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    sys.exit(main())
