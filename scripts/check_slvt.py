#!/usr/bin/env python3
"""Holds the SLVT share of the cells of each level, and of the whole block, to its limit."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stages import latest  # noqa: E402

LIMIT_PCT = 35.0
PARTITION = "lsq_bank"
TOP = "lsq_top"
# physical cells without a logic function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(path):
    """{flavour: cells} of a DEF's components, physical cells and macros left out."""
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("%s has no COMPONENTS section" % path)
    entries = re.findall(r"^\s*- (\S+) (\S+)", section.group(2), re.M)
    if len(entries) != int(section.group(1)):
        raise ValueError("%s: read %d of %s components" % (path, len(entries), section.group(1)))
    flavours = {"R": 0, "L": 0, "SL": 0}
    partitions = 0
    for _, master in entries:
        if master == PARTITION:
            partitions += 1
            continue
        match = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", master)
        if match:
            if not PHYSICAL.match(master):
                flavours[match.group(1)] += 1
        elif not master.startswith("fakeregfile_"):
            raise ValueError("%s: master %s is neither a kit cell nor a known macro" % (path, master))
    return flavours, partitions


def share(flavours):
    total = sum(flavours.values())
    return 100.0 * flavours["SL"] / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", default="a")
    parser.add_argument("--build", default="build")
    parser.add_argument("--bank-def", help="default: the latest stage of the partition")
    parser.add_argument("--top-def", help="default: the latest stage of the top")
    args = parser.parse_args()

    found = {}
    for level, given in ((PARTITION, args.bank_def), (TOP, args.top_def)):
        path, stage = (given, "given") if given else latest(args.build, level, args.revision, "def")
        if path is None or not os.path.isfile(path):
            print("FAIL SLVT share: no DEF of %s revision %s" % (level, args.revision))
            return 1
        try:
            found[level] = count(path)
        except (OSError, ValueError) as error:
            print("FAIL SLVT share: %s" % error)
            return 1
        flavours = found[level][0]
        print("%s: %s, %d cells, %d SLVT, %d LVT, %d RVT" % (level, path, sum(flavours.values()), flavours["SL"],
                                                           flavours["L"], flavours["R"]))

    bank, _ = found[PARTITION]
    top, copies = found[TOP]
    if copies != 8:
        print("FAIL SLVT share: the top holds %d partitions, planned 8" % copies)
        return 1
    block = {flavour: top[flavour] + copies * bank[flavour] for flavour in top}
    shares = {PARTITION: share(bank), TOP: share(top), "block": share(block)}
    over = [name for name, value in shares.items() if not value <= LIMIT_PCT]
    print("%s SLVT share: %s %.1f%%, %s %.1f%%, block %.1f%% of %d cells (limit %.0f%%)"
          % ("FAIL" if over else "PASS", PARTITION, shares[PARTITION], TOP, shares[TOP], shares["block"],
             sum(block.values()), LIMIT_PCT))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
