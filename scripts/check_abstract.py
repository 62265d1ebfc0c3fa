#!/usr/bin/env python3
"""Holds the LEF abstract's outline and pins to the final DEF of the same level."""

import argparse
import collections
import sys

from pin_views import Unparsed, read_def, read_lef, um


def shape_text(shape):
    layer, rect = shape
    return "%s (%.4f %.4f) (%.4f %.4f)" % (layer, *(um(v) for v in rect))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    try:
        abstract = read_lef(args.lef)
        layout = read_def(args.def_path)
    except (OSError, Unparsed) as error:
        print("FAIL abstract: %s" % error)
        return 1

    faults = []
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract["name"] != layout["design"]:
        faults.append("the LEF macro is %s, the DEF design %s" % (abstract["name"], layout["design"]))
    if abstract["size"] != (width, height):
        faults.append("outline %.4f x %.4f um in the LEF, %.4f x %.4f um in the DEF"
                      % (um(abstract["size"][0]), um(abstract["size"][1]), um(width), um(height)))
    else:
        print("PASS abstract outline: %.3f x %.3f um, as the DEF's die from (%.3f, %.3f)"
              % (um(width), um(height), um(die[0]), um(die[1])))

    # the DEF's shapes taken to the die's lower left, where the LEF counts from
    pins = {}
    for name, pin in layout["pins"].items():
        shapes = [(layer, (r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1])) for layer, r in pin["shapes"]]
        pins[name] = dict(pin, shapes=shapes)

    missing = sorted(set(pins) - set(abstract["pins"]))
    extra = sorted(set(abstract["pins"]) - set(pins))
    if missing:
        faults.append("%d DEF pins are not in the LEF, first %s" % (len(missing), missing[0]))
    if extra:
        faults.append("%d LEF pins are not in the DEF, first %s" % (len(extra), extra[0]))

    differing = []
    shapes = 0
    layers = collections.Counter()
    for name in sorted(set(pins) & set(abstract["pins"])):
        theirs, ours = pins[name], abstract["pins"][name]
        shapes += len(theirs["shapes"])
        layers.update(layer for layer, _ in theirs["shapes"])
        if not theirs["shapes"]:
            differing.append("%s has no shape in the DEF" % name)
        elif (theirs["direction"], theirs["use"]) != (ours["direction"], ours["use"]):
            differing.append("%s is %s %s in the DEF, %s %s in the LEF"
                             % (name, theirs["direction"], theirs["use"], ours["direction"], ours["use"]))
        elif sorted(theirs["shapes"]) != sorted(ours["shapes"]):
            only_def = sorted(set(theirs["shapes"]) - set(ours["shapes"]))
            only_lef = sorted(set(ours["shapes"]) - set(theirs["shapes"]))
            differing.append("%s: DEF %s, LEF %s" % (
                name, shape_text(only_def[0]) if only_def else "no other shape",
                shape_text(only_lef[0]) if only_lef else "no other shape"))
    for entry in differing[:10]:
        faults.append("pin %s" % entry)
    if len(differing) > 10:
        faults.append("%d more pins differ" % (len(differing) - 10))
    if not missing and not extra and not differing:
        print("PASS abstract pins: %d pins with %d shapes (%s), each with the DEF's name, direction, layer and shape"
              % (len(pins), shapes, ", ".join("%s %d" % item for item in sorted(layers.items()))))

    for fault in faults:
        print("FAIL abstract: %s" % fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
