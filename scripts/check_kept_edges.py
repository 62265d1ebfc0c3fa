#!/usr/bin/env python3
"""Holds revision b's north, east and west pins to revision a's in the core's frame, and its south pins to their order."""

import argparse
import os
import sys

from pin_views import Unparsed, edge_of, read_def, um

KEPT = ("north", "east", "west")
# later stages first, for the fallback from a missing final DEF
STAGES = ("10_eco_4", "10_eco_3", "10_eco_2", "10_eco", "9_route_detail", "8_route_global", "7_cts",
          "6_place_detail")


def layout_of(build, revision, latest):
    final = os.path.join(build, "lsq_top", revision, "final", "lsq_top.def")
    if os.path.isfile(final) or not latest:
        return final, ""
    for stage in STAGES:
        path = os.path.join(build, "lsq_top", revision, stage + ".def")
        if os.path.isfile(path):
            return path, " (no final DEF, latest stage taken)"
    return final, ""


def signal_pins(layout):
    found = {}
    for name, pin in layout["pins"].items():
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            continue
        if not pin["shapes"]:
            raise Unparsed("pin %s has no shape" % name)
        layer, rect = pin["shapes"][0]
        found[name] = {"edge": edge_of(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2), layout["die"]),
                       "shapes": sorted(pin["shapes"]), "x": rect[0]}
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def-a", help="default: revision a's final DEF")
    parser.add_argument("--def-b", help="default: revision b's final DEF")
    parser.add_argument("--latest", action="store_true", help="take the latest stage's DEF where the final one is missing")
    parser.add_argument("--label", default="revision b", help="the name of the layout of --def-b in the report")
    parser.add_argument("--south-def", help="a layout whose south pins those of --def-b must match in order and shape; "
                                            "default: revision a's, in order")
    args = parser.parse_args()
    name_b = args.label

    path_a, note_a = (args.def_a, "") if args.def_a else layout_of(args.build, "a", args.latest)
    path_b, note_b = (args.def_b, "") if args.def_b else layout_of(args.build, "b", args.latest)
    try:
        layout_a, layout_b = read_def(path_a), read_def(path_b)
        pins_a, pins_b = signal_pins(layout_a), signal_pins(layout_b)
        pins_south = signal_pins(read_def(args.south_def)) if args.south_def else None
    except (OSError, Unparsed) as error:
        print("FAIL kept edges: %s" % error)
        return 1
    print("revision a: %s%s" % (path_a, note_a))
    print("%s: %s%s" % (name_b, path_b, note_b))
    if args.south_def:
        print("south edge: %s" % args.south_def)

    faults = []
    die_a, die_b = layout_a["die"], layout_b["die"]
    # revision b is cut from the bottom, so its west, east and north edges must be revision a's
    origin = (die_b[0] - die_a[0], die_b[1] - die_a[1])
    if (die_b[0], die_b[2], die_b[3]) != (die_a[0], die_a[2], die_a[3]) or die_b[1] <= die_a[1]:
        faults.append("%s's die (%.3f %.3f) (%.3f %.3f) is not revision a's (%.3f %.3f) (%.3f %.3f) cut from the bottom"
                      % (name_b, *(um(v) for v in die_b), *(um(v) for v in die_a)))
    else:
        print("PASS outline: %s's origin lies at (%.3f, %.3f) um in revision a's frame, %.3f um taken from the bottom"
              % (name_b, um(origin[0]), um(origin[1]), um(origin[1])))

    missing = sorted(set(pins_a) ^ set(pins_b))
    if missing:
        faults.append("%d pins are in one revision only, first %s" % (len(missing), missing[0]))

    # kept edges: the same edge, layer and shapes in revision a's frame
    moved, counts = [], {edge: 0 for edge in KEPT}
    for name in sorted(set(pins_a) & set(pins_b)):
        pin_a, pin_b = pins_a[name], pins_b[name]
        if pin_a["edge"] not in KEPT:
            continue
        counts[pin_a["edge"]] += 1
        if pin_b["edge"] != pin_a["edge"]:
            moved.append("%s is on the %s edge in revision a, the %s edge in %s" % (name, pin_a["edge"], pin_b["edge"], name_b))
        elif pin_a["shapes"] != pin_b["shapes"]:
            layer_a, rect_a = pin_a["shapes"][0]
            layer_b, rect_b = pin_b["shapes"][0]
            moved.append("%s pin %s: %s at (%.3f, %.3f) in revision a, %s at (%.3f, %.3f) in %s" % (
                pin_a["edge"], name, layer_a, um(rect_a[0]), um(rect_a[1]), layer_b, um(rect_b[0]), um(rect_b[1]), name_b))
    for entry in moved[:10]:
        faults.append(entry)
    if len(moved) > 10:
        faults.append("%d more pins of the kept edges differ" % (len(moved) - 10))
    if not moved:
        print("PASS kept edges: %s pins with the same layer and shapes in both revisions"
              % ", ".join("%s %d" % (edge, counts[edge]) for edge in KEPT))

    # south pins move up with the edge and keep their order from west to east
    reference, name_south = (pins_south, "the south layout") if pins_south is not None else (pins_a, "revision a")
    south_a = sorted((pin["x"], name) for name, pin in reference.items() if pin["edge"] == "south")
    south_b = sorted((pins_b[name]["x"], name) for name in pins_b if pins_b[name]["edge"] == "south")
    order_a, order_b = [name for _, name in south_a], [name for _, name in south_b]
    if order_a != order_b:
        first = next((i for i, (x, y) in enumerate(zip(order_a, order_b)) if x != y), min(len(order_a), len(order_b)))
        faults.append("south pins: %d in %s, %d in %s, orders part at place %d (%s, %s)" % (
            len(order_a), name_south, len(order_b), name_b, first, order_a[first] if first < len(order_a) else "none",
            order_b[first] if first < len(order_b) else "none"))
    else:
        same_x = sum(1 for name in order_a if reference[name]["x"] == pins_b[name]["x"])
        print("PASS south edge: %d pins in the same order, %d of them at the same x" % (len(order_a), same_x))

    # against a layout of the same outline, the south pins keep their shapes too
    if pins_south is not None:
        shifted = [name for name in order_a if name in pins_b and reference[name]["shapes"] != pins_b[name]["shapes"]]
        for name in shifted[:10]:
            layer_s, rect_s = reference[name]["shapes"][0]
            layer_b, rect_b = pins_b[name]["shapes"][0]
            faults.append("south pin %s: %s at (%.3f, %.3f) in the south layout, %s at (%.3f, %.3f) in %s" % (
                name, layer_s, um(rect_s[0]), um(rect_s[1]), layer_b, um(rect_b[0]), um(rect_b[1]), name_b))
        if len(shifted) > 10:
            faults.append("%d more south pins differ" % (len(shifted) - 10))
        if not shifted:
            print("PASS south edge: %d pins with the same layer and shapes as the south layout" % len(order_a))

    for fault in faults:
        print("FAIL kept edges: %s" % fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
