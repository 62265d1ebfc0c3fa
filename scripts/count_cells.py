#!/usr/bin/env python3
"""Counts a DEF's placed cells as sign-off does, its hold cells and the pins their chains end on, its clock buffers."""

import argparse
import os
import re
import sys

# physical cells and macros, which sign-off leaves out of placed_cells
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeregfile)")
PARTITION = "lsq_bank"
# a component: name, master, then '+ KEYWORD ...' parts
COMPONENT = re.compile(r"^- (\S+) (\S+)((?: \+ [^+;]+)*) ;$")
STATUS = re.compile(r"\+ (?:(PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F?[NSEW]\b|(UNPLACED)\b)")


def section(lines, name, path):
    """(line number, entry) of each entry of a section, an entry being the lines up to its ';'."""
    start = next((number for number, line in enumerate(lines) if re.match(r"%s \d+ ;" % name, line)), None)
    if start is None:
        raise ValueError("%s has no %s section" % (path, name))
    declared = int(lines[start].split()[1])
    entries, entry, first = [], [], None
    for number in range(start + 1, len(lines)):
        line = lines[number].strip()
        if line == "END " + name:
            break
        if not line or line.startswith("#"):
            continue
        first = number + 1 if not entry else first
        entry.append(line)
        if line.endswith(";"):
            entries.append((first, " ".join(entry)))
            entry = []
    else:
        raise ValueError("%s: %s has no END %s" % (path, name, name))
    if entry or len(entries) != declared:
        raise ValueError("%s: read %d of %d entries of %s" % (path, len(entries), declared, name))
    return entries


# classes of placed cells by the flow's names, as the cell growth is broken down
CLASSES = ("synthesized", "hold", "remap", "rebuffer", "load_slew", "clock_tree", "port_buffer", "tie", "spare")
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")


def cell_class(name, master):
    if SPARE.match(name):
        return "spare"
    if master.startswith("TIE"):
        return "tie"
    if name.startswith("clkbuf") or re.search(r"_clock(_delay)?\d*$", name):
        return "clock_tree"
    if re.match(r"(input|output)\d+$", name) or name.startswith("eco_port_buffer"):
        return "port_buffer"
    for prefix in ("hold", "remap", "rebuffer", "load_slew"):
        if name.startswith(prefix):
            return prefix
    return "synthesized"


def count(path):
    """{name: value} of the counts of a DEF."""
    lines = open(path).read().splitlines()
    components, nets = section(lines, "COMPONENTS", path), section(lines, "NETS", path)
    masters, placed = {}, 0
    classes = dict.fromkeys(CLASSES, 0)
    for number, entry in components:
        match = COMPONENT.match(re.sub(r"\s+", " ", entry))
        status = STATUS.search(match.group(3)) if match else None
        if not status:
            raise ValueError("%s line %d: unparsed component: %s" % (path, number, entry[:80]))
        name, master = match.group(1), match.group(2)
        masters[name] = master
        if status.group(1) and not LEFT_OUT.match(master) and master != PARTITION:
            placed += 1
            classes[cell_class(name, master)] += 1
    # each net's pins, up to its first '+'
    pins_of = {}
    for number, entry in nets:
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)", entry)
        if not match:
            raise ValueError("%s line %d: unparsed net: %s" % (path, number, entry[:80]))
        pins_of[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))

    # Hold cells are the kit's buffers and delay cells, from A to Y. A chain
    # starts at a hold cell that no hold cell drives and ends on the pins
    # other than hold cells that its last cells drive. A flop has a CLK pin.
    holds = {name for name in masters if name.startswith("hold")}
    flops = {instance for pins in pins_of.values() for instance, pin in pins if pin == "CLK"}
    into, out_of = {}, {}
    for net, pins in pins_of.items():
        for instance, pin in pins:
            if instance in holds and pin == "A":
                into[instance] = net
            elif instance in holds and pin == "Y":
                out_of[instance] = net
    if holds - into.keys() or holds - out_of.keys():
        raise ValueError("%s: hold cell %s lacks a net on A or Y" % (path, min(holds - (into.keys() & out_of.keys()))))
    driven = set(out_of.values())
    heads = [name for name in holds if into[name] not in driven]
    ends = {"si": 0, "d": 0, "other": 0}
    longest, seen = 0, set()
    on_scan_inputs = 0
    for head in heads:
        reach, cells, scan_end = [(head, 1)], 0, False
        while reach:
            name, length = reach.pop()
            if name in seen:
                continue
            seen.add(name)
            cells += 1
            longest = max(longest, length)
            for instance, pin in pins_of[out_of[name]]:
                if instance in holds:
                    if pin == "A":
                        reach.append((instance, length + 1))
                elif instance in flops and pin in ("SI", "D"):
                    ends[pin.lower()] += 1
                    scan_end = scan_end or pin == "SI"
                else:
                    ends["other"] += 1
        on_scan_inputs += cells if scan_end else 0
    if seen != holds:
        raise ValueError("%s: %d hold cells lie on no chain, such as a loop at %s"
                         % (path, len(holds - seen), min(holds - seen)))

    return {
        "placed_cells": placed,
        "hold_cells": len(holds),
        "hold_cells_si": on_scan_inputs,
        "hold_chains": len(heads),
        "hold_chain_longest": longest,
        "hold_ends_si": ends["si"],
        "hold_ends_d": ends["d"],
        "hold_ends_other": ends["other"],
        "clock_buffers": sum(name.startswith("clkbuf") for name in masters),
        **{"class_" + name: value for name, value in classes.items()},
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--max", action="append", default=[], metavar="NAME=VALUE", help="fail above this bound")
    args = parser.parse_args()

    if not os.path.isfile(args.def_path):
        print("FAIL cell count: no DEF at %s" % args.def_path)
        return 1
    try:
        counts = count(args.def_path)
    except (OSError, ValueError) as error:
        print("FAIL cell count: %s" % error)
        return 1
    for name, value in counts.items():
        print("%s %d" % (name, value))
    failed = False
    for bound in args.max:
        name, _, value = bound.partition("=")
        if name not in counts or not value.isdigit():
            print("FAIL cell count: --max %s names none of %s with a whole number" % (bound, ", ".join(counts)))
            return 1
        if counts[name] > int(value):
            print("FAIL cell count: %s %d above %s" % (name, counts[name], value))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
