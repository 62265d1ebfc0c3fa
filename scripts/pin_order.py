#!/usr/bin/env python3
"""Writes the pin order of a placed level: every signal pin with its edge, layer and coordinate."""

import argparse
import csv
import re
import sys

from check_floorplan import read_def


def directions(path):
    text = open(path).read()
    found = {}
    for entry in re.finditer(r"^\s*- (\S+) \+ NET \S+.*?\+ DIRECTION (\w+)", text, re.M):
        found[entry.group(1)] = entry.group(2).lower()
    return found


def edge_of(x, y, die):
    x0, y0, x1, y1 = die
    gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path)
    direction = directions(args.def_path)
    rows = []
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin {name} has {len(pin['shapes'])} placed shapes, expected one")
        layer, x, y = pin["shapes"][0]
        # from the die's lower left, as the LEF abstract counts
        x0, y0 = layout["die"][:2]
        rows.append({"pin": name.replace("\\", ""), "direction": direction.get(name, ""),
                     "edge": edge_of(x, y, layout["die"]), "layer": layer, "x_um": x - x0, "y_um": y - y0})

    # west and east run from north to south, north and south from west to east
    along = {"west": lambda row: -row["y_um"], "east": lambda row: -row["y_um"],
             "north": lambda row: row["x_um"], "south": lambda row: row["x_um"]}
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["edge", "order", "pin", "direction", "layer", "x_um", "y_um"])
        for edge in ("north", "east", "south", "west"):
            on_edge = sorted((row for row in rows if row["edge"] == edge), key=along[edge])
            for order, row in enumerate(on_edge):
                writer.writerow([edge, order, row["pin"], row["direction"], row["layer"],
                                 f"{row['x_um']:.3f}", f"{row['y_um']:.3f}"])
    print(f"pin order: {len(rows)} signal pins to {args.out}")


if __name__ == "__main__":
    main()
