#!/usr/bin/env python3
"""Holds the top's outline in both revisions and the channels between its partitions to their targets."""

import argparse
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stages import LAYOUT_REVISION, latest  # noqa: E402

PARTITION = "lsq_bank"
ASPECT = 2.2
ASPECT_TOLERANCE = 0.01
MAX_CHANNEL_UM = 12.0
CUT_FRACTION = 0.1
# one DEF unit at 1000 units a micron, for coordinates that must be equal
EXACT_UM = 0.001


def read_lef_size(path, macro):
    text = open(path).read()
    found = re.search(r"^MACRO %s\b(.*?)^END %s" % (macro, macro), text, re.S | re.M)
    if not found:
        raise ValueError("%s has no MACRO %s" % (path, macro))
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", found.group(1))
    if not size:
        raise ValueError("%s gives %s no SIZE" % (path, macro))
    return float(size.group(1)), float(size.group(2))


def read_def(path, size):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise ValueError("%s has no UNITS or no rectangular DIEAREA" % path)
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    boxes = {}
    for line in re.finditer(r"^\s*- (\S+) %s\b(.*?);" % PARTITION, section.group(1), re.M):
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line.group(2))
        if not place:
            raise ValueError("%s: partition %s is not placed" % (path, line.group(1)))
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = size
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[line.group(1)] = (x, y, x + width, y + height)
    return outline, boxes


def channels(boxes):
    """Gaps between neighbouring partitions, across and along; a negative gap is an overlap."""
    gaps = []
    names = sorted(boxes)
    for first in names:
        a = boxes[first]
        right = [(b[0] - a[2], second) for second in names if second != first
                 for b in [boxes[second]] if b[1] < a[3] and b[3] > a[1] and b[0] >= a[0] + EXACT_UM]
        above = [(b[1] - a[3], second) for second in names if second != first
                 for b in [boxes[second]] if b[0] < a[2] and b[2] > a[0] and b[1] >= a[1] + EXACT_UM]
        for found in (right, above):
            if found:
                gap, second = min(found)
                gaps.append((gap, first, second))
    return gaps


def die_goals(path):
    """(width, height) in um that a limits file allows the die."""
    with open(path, "rb") as handle:
        goals = {goal.get("figure"): goal.get("max") for goal in tomllib.load(handle).get("goal", [])}
    if goals.get("die_width_um") is None or goals.get("die_height_um") is None:
        raise ValueError("%s gives no die_width_um or die_height_um" % path)
    return goals["die_width_um"], goals["die_height_um"]


def check_layout(path, lef, limits):
    """One layout, such as a grade's, held to the die of its limits file, with its partitions inside and its channels."""
    try:
        width_max, height_max = die_goals(limits)
        outline, boxes = read_def(path, read_lef_size(lef, PARTITION))
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print("FAIL outline: %s" % error)
        return 1
    faults = []
    width, height = outline[2] - outline[0], outline[3] - outline[1]
    print("%s: %.3f by %.3f um, %d partitions" % (path, width, height, len(boxes)))
    if width > width_max + EXACT_UM or height > height_max + EXACT_UM:
        faults.append("the die is %.3f by %.3f um, above %.3f by %.3f um" % (width, height, width_max, height_max))
    if len(boxes) != 8:
        faults.append("%d partitions of %s, planned 8" % (len(boxes), PARTITION))
    for name, box in sorted(boxes.items()):
        if box[0] < outline[0] - EXACT_UM or box[1] < outline[1] - EXACT_UM or \
                box[2] > outline[2] + EXACT_UM or box[3] > outline[3] + EXACT_UM:
            faults.append("%s at (%.3f %.3f) (%.3f %.3f) reaches outside the die" % (name, *box))
    gaps = channels(boxes)
    for gap, first, second in gaps:
        if not 0 < gap <= MAX_CHANNEL_UM + EXACT_UM:
            faults.append("channel of %.3f um between %s and %s" % (gap, first, second))
    if not gaps:
        faults.append("no channel between partitions found")

    for fault in faults:
        print("FAIL %s" % fault)
    print("%s outline: %.3f by %.3f um (limit %.3f by %.3f um), %d partitions, channels %s"
          % ("FAIL" if faults else "PASS", width, height, width_max, height_max, len(boxes),
             "%.3f to %.3f um" % (min(gaps)[0], max(gaps)[0]) if gaps else "none"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build")
    parser.add_argument("--def-a", help="default: the latest stage of the top, revision a")
    parser.add_argument("--def-b", help="default: the latest stage of the top, revision b")
    parser.add_argument("--lef-a", help="default: the partition's abstract")
    parser.add_argument("--lef-b", help="default: the partition's abstract")
    parser.add_argument("--def", dest="layout", help="one layout to hold to --limits in place of both revisions")
    parser.add_argument("--lef", help="the partition's abstract of --def")
    parser.add_argument("--limits", help="the limits file whose die goals --def must meet")
    args = parser.parse_args()

    if args.layout:
        if not args.lef or not args.limits:
            print("FAIL outline: --def needs --lef and --limits")
            return 1
        return check_layout(args.layout, args.lef, args.limits)

    faults = []
    found = {}
    for revision, given_def, given_lef in (("a", args.def_a, args.lef_a), ("b", args.def_b, args.lef_b)):
        path, stage = (given_def, "given") if given_def else latest(args.build, "lsq_top", revision, "def")
        lef = given_lef or os.path.join(args.build, PARTITION, LAYOUT_REVISION[PARTITION], "abstract", "%s.lef" % PARTITION)
        if path is None or not os.path.isfile(path) or not os.path.isfile(lef):
            print("FAIL outline: revision %s lacks the top's DEF or the partition's LEF (%s, %s)" % (revision, path, lef))
            return 1
        try:
            outline, boxes = read_def(path, read_lef_size(lef, PARTITION))
        except (OSError, ValueError) as error:
            print("FAIL outline: %s" % error)
            return 1
        found[revision] = (outline, boxes)
        width, height = outline[2] - outline[0], outline[3] - outline[1]
        print("revision %s: %s, %.3f by %.3f um, %d partitions" % (revision, path, width, height, len(boxes)))
        if len(boxes) != 8:
            faults.append("revision %s holds %d partitions of %s, planned 8" % (revision, len(boxes), PARTITION))
        gaps = channels(boxes)
        for gap, first, second in gaps:
            if not 0 < gap <= MAX_CHANNEL_UM + EXACT_UM:
                faults.append("revision %s: channel of %.3f um between %s and %s" % (revision, gap, first, second))
        if gaps:
            print("revision %s: %d channels, %.3f to %.3f um" % (revision, len(gaps), min(gaps)[0], max(gaps)[0]))
        else:
            faults.append("revision %s: no channel between partitions found" % revision)

    # revision a is 2.2 times as wide as tall, and revision b is a with its bottom tenth removed
    a, b = found["a"][0], found["b"][0]
    width_a, height_a = a[2] - a[0], a[3] - a[1]
    height_b = b[3] - b[1]
    aspect = width_a / height_a
    if abs(aspect / ASPECT - 1) > ASPECT_TOLERANCE:
        faults.append("revision a is %.3f times as wide as tall, planned %.1f within %.0f%%"
                      % (aspect, ASPECT, 100 * ASPECT_TOLERANCE))
    for index, edge in ((0, "west"), (2, "east"), (3, "north")):
        if abs(a[index] - b[index]) > EXACT_UM:
            faults.append("the %s edge lies at %.3f um in revision a and %.3f um in revision b" % (edge, a[index], b[index]))
    cut = height_a - height_b
    if cut < CUT_FRACTION * height_a - EXACT_UM:
        faults.append("revision b is %.3f um shorter, less than a tenth of %.3f um" % (cut, height_a))

    for fault in faults:
        print("FAIL %s" % fault)
    print("%s outline: revision a %.3f:1 (planned %.1f:1 within %.0f%%), revision b %.3f um wide and %.1f%% shorter"
          % ("FAIL" if faults else "PASS", aspect, ASPECT, 100 * ASPECT_TOLERANCE, b[2] - b[0],
             100 * cut / height_a))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
