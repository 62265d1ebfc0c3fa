#!/usr/bin/env python3
"""Moves a level's LEF abstract to the lower left of the die of its DEF."""

import argparse
import re
import shutil
import sys


def die_of(path):
    header = []
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS", "NETS")):
                break
            header.append(line)
    text = "".join(header)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit("%s: no UNITS or rectangular DIEAREA" % path)
    return int(units.group(1)), [int(value) for value in die.groups()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, (x0, y0, x1, y1) = die_of(args.def_path)
    text = open(args.lef).read()
    size = re.search(r"^(\s*SIZE )([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit("%s: no SIZE" % args.lef)
    width, height = (round(float(value) * units) for value in size.group(2, 3))
    if (x0, y0) == (0, 0) and (width, height) == (x1, y1):
        shutil.copyfile(args.lef, args.out)
        print("abstract: the die starts at the origin, %s copied" % args.lef)
        return 0

    # The layout tool writes the abstract in the DEF's coordinates with a SIZE
    # up to the die's upper right, which for a die away from the origin covers
    # ground that the level does not own.
    if (width, height) != (x1, y1) or re.search(r"^\s*(ORIGIN|POLYGON|VIA)\b", text, re.M):
        sys.exit("%s: SIZE %s BY %s does not end at the die's upper right, or the abstract holds ORIGIN, POLYGON or VIA"
                 % (args.lef, size.group(2), size.group(3)))
    digits = len(str(units)) - 1

    def number(value):
        return ("%.*f" % (digits, value / units)).rstrip("0").rstrip(".")

    def moved(match):
        values = [round(float(value) * units) for value in match.group(3).split()]
        if len(values) != 4:
            sys.exit("%s: unparsed RECT %s" % (args.lef, match.group(0).strip()))
        values = [values[0] - x0, values[1] - y0, values[2] - x0, values[3] - y0]
        if min(values) < 0:
            sys.exit("%s: a shape lies outside the die: %s" % (args.lef, match.group(0).strip()))
        return "%s%s%s ;" % (match.group(1), match.group(2) or "", " ".join(number(value) for value in values))

    text = re.sub(r"^(\s*RECT\s+)(MASK \d+ )?([-\d. ]+?)\s*;", moved, text, flags=re.M)
    text = text.replace(size.group(0), "%s%s BY %s ;" % (size.group(1), number(x1 - x0), number(y1 - y0)), 1)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("abstract: moved by (%s, %s) um to %s, %s x %s um"
          % (number(-x0), number(-y0), args.out, number(x1 - x0), number(y1 - y0)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
