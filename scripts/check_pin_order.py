#!/usr/bin/env python3
"""Holds the hand-off pin order table to the LEF abstract: pins, edges, order, layers and places."""

import argparse
import csv
import sys

from pin_views import SCALE, Unparsed, centre, edge_of, read_lef, to_grid

COLUMNS = ["edge", "order", "pin", "direction", "layer", "x_um", "y_um"]
EDGES = ("north", "east", "south", "west")
# the table's places are written to the nanometre
PLACE_TOLERANCE = SCALE // 1000


def read_table(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise Unparsed("%s: header %s, expected %s" % (path, header, ",".join(COLUMNS)))
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(COLUMNS) or fields[0] not in EDGES or not fields[1].isdigit():
                raise Unparsed("%s line %d: %s" % (path, number, ",".join(fields)))
            try:
                place = (to_grid(fields[5]), to_grid(fields[6]))
            except ValueError:
                raise Unparsed("%s line %d: %s" % (path, number, ",".join(fields)))
            rows.append({"edge": fields[0], "order": int(fields[1]), "pin": fields[2], "direction": fields[3],
                         "layer": fields[4], "place": place, "line": number})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    try:
        abstract = read_lef(args.lef)
        rows = read_table(args.csv)
    except (OSError, Unparsed) as error:
        print("FAIL pin order: %s" % error)
        return 1

    faults = []
    box = (0, 0) + abstract["size"]
    signals = {name: pin for name, pin in abstract["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    listed = {}
    for row in rows:
        if row["pin"] in listed:
            faults.append("%s is listed twice (lines %d and %d)" % (row["pin"], listed[row["pin"]]["line"], row["line"]))
        listed[row["pin"]] = row
    missing = sorted(set(signals) - set(listed))
    extra = sorted(set(listed) - set(signals))
    if missing:
        faults.append("%d LEF signal pins are not in the table, first %s" % (len(missing), missing[0]))
    if extra:
        faults.append("%d pins of the table are no LEF signal pin, first %s" % (len(extra), extra[0]))

    # each row against the LEF pin of its name
    for name in sorted(set(signals) & set(listed)):
        row, pin = listed[name], signals[name]
        if row["direction"] != pin["direction"].lower():
            faults.append("%s is %s in the table, %s in the LEF" % (name, row["direction"], pin["direction"].lower()))
        matching = [shape for shape in pin["shapes"] if shape[0] == row["layer"]
                    and all(abs(a - b) <= PLACE_TOLERANCE for a, b in zip(centre(shape[1]), row["place"]))]
        if not matching:
            layers = ", ".join(sorted({shape[0] for shape in pin["shapes"]})) or "no layer"
            faults.append("%s is on %s at (%.3f, %.3f) in the table, the LEF has its shapes on %s%s" % (
                name, row["layer"], row["place"][0] / SCALE, row["place"][1] / SCALE, layers,
                " at (%.3f, %.3f)" % tuple(v / SCALE for v in centre(pin["shapes"][0][1])) if pin["shapes"] else ""))
            continue
        edge = edge_of(centre(matching[0][1]), box)
        if row["edge"] != edge:
            faults.append("%s is on the %s edge in the table, on the %s edge of the LEF" % (name, row["edge"], edge))

    # north and south from west to east, east and west from north to south
    counts = {}
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"])
        counts[edge] = len(on_edge)
        if [row["order"] for row in on_edge] != list(range(len(on_edge))):
            faults.append("the %s edge's order does not run 0 to %d" % (edge, len(on_edge) - 1))
            continue
        along = (lambda row: row["place"][0]) if edge in ("north", "south") else (lambda row: -row["place"][1])
        for before, after in zip(on_edge, on_edge[1:]):
            if along(after) <= along(before):
                faults.append("%s edge: %s (order %d) does not follow %s (order %d)"
                              % (edge, after["pin"], after["order"], before["pin"], before["order"]))
                break

    for fault in faults[:12]:
        print("FAIL pin order: %s" % fault)
    if len(faults) > 12:
        print("FAIL pin order: %d more faults" % (len(faults) - 12))
    if not faults:
        print("PASS pin order: %d signal pins as in the LEF (%s), each edge in order"
              % (len(rows), ", ".join("%s %d" % (edge, counts[edge]) for edge in EDGES)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
