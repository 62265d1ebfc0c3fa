#!/usr/bin/env python3
"""Holds the APB unit's registers to their place in the top's floorplan.

Revision a keeps them in the south strip below the partitions, revision b in
the west column beside them. Registers are the unit's flops and clock gates.
"""
import argparse
import re
import sys

UNIT_PREFIXES = ("u_apb.", "u_csr.", "u_apb_reset_sync.", "u_core_reset_apb_sync.")
REGISTER_MASTERS = ("SDF", "DFF", "DHL", "DLL", "ICG", "ASYNC")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_def(path):
    units = None
    die = None
    cells = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "COMPONENTS" and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = COMPONENT.match(line)
                if not match:
                    fail(f"unread component line: {line.strip()}")
                name = match.group(1).replace("\\", "")
                cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None or die is None or not cells:
        fail(f"{path}: no units, die area or components")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--halo", type=float, default=1.08, help="partition halo in um")
    args = parser.parse_args()

    units, die, cells = read_def(args.def_file)
    banks = [(x, y) for master, x, y in cells.values() if master == "lsq_bank"]
    if len(banks) != 8:
        fail(f"{len(banks)} partitions placed, 8 expected")
    halo = round(args.halo * units)
    if args.revision == "a":
        place = "south strip"
        area = (die[0], die[1], die[2], min(y for _, y in banks) - halo)
    else:
        place = "west column"
        area = (die[0], die[1], min(x for x, _ in banks) - halo, die[3])

    registers = {name: cell for name, cell in cells.items()
                 if name.startswith(UNIT_PREFIXES) and cell[0].startswith(REGISTER_MASTERS)}
    if not registers:
        fail("no register of the APB unit found")

    def um(value):
        return value / units

    xs = [x for _, x, _ in registers.values()]
    ys = [y for _, _, y in registers.values()]
    print(f"{place}: ({um(area[0]):.3f}, {um(area[1]):.3f}) to ({um(area[2]):.3f}, {um(area[3]):.3f}) um")
    print(f"{len(registers)} registers: ({um(min(xs)):.3f}, {um(min(ys)):.3f}) to ({um(max(xs)):.3f}, {um(max(ys)):.3f}) um")
    outside = sorted(name for name, (_, x, y) in registers.items()
                     if not (area[0] <= x < area[2] and area[1] <= y < area[3]))
    for name in outside[:10]:
        _, x, y = registers[name]
        print(f"outside: {name} at ({um(x):.3f}, {um(y):.3f})")
    if outside:
        fail(f"{len(outside)} of {len(registers)} registers of the APB unit lie outside the {place}")
    print(f"PASS every register of the APB unit lies in the {place}")


if __name__ == "__main__":
    main()
