#!/usr/bin/env python3
"""Holds every standard cell of a level within reach of a complete group of spare cells, and measures the spares."""

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_cells import COMPONENT, STATUS, section  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# the typical libraries of the spares' flavour, as sign-off's power corner reads them
LEAKAGE_LIBRARIES = ("asap7sc7p5t_*_RVT_TT_nldm_2*.lib*",)


class CheckError(Exception):
    pass


def read_settings(path, revision=None):
    # The top's settings read the revision, and a grade's file that sources them stops there without one.
    script = "set revision {%s}\n" % revision if revision else ""
    script += "source {%s}\n" % path
    script += 'foreach {kind master count} $spare_cells {puts "cell\\t$kind\\t$master\\t$count"}\n'
    script += 'puts "tie\\t$spare_tie\\t$spare_ties"\nputs "reach\\t$spare_reach"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise CheckError("%s gives no spare settings: %s" % (path, result.stderr.strip().splitlines()[-1:]))
    cells, tie, reach = {}, None, None
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "cell":
            cells[fields[1]] = (fields[2], int(fields[3]))
        elif fields[0] == "tie":
            tie = fields[1]
        elif fields[0] == "reach":
            reach = float(fields[1])
    if not cells or tie is None or reach is None:
        raise CheckError("%s: spare_cells, spare_tie or spare_reach missing" % path)
    return cells, tie, reach


def read_lefs(paths):
    """{master: (width, height, class, {pin: direction})} of the LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1\b", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            if not size or not kind:
                raise CheckError("%s: MACRO %s has no SIZE or CLASS" % (path, macro.group(1)))
            masters[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
    return masters


def read_def(path, masters):
    """Units, {component: (master, centre x, centre y)} and {net: [(instance, pin)]} of a DEF."""
    lines = open(path).read().splitlines()
    units = next((int(m.group(1)) for line in lines[:200] for m in [re.match(r"UNITS DISTANCE MICRONS (\d+)", line)] if m), None)
    if units is None:
        raise CheckError("%s has no UNITS DISTANCE MICRONS" % path)
    components = {}
    for number, entry in section(lines, "COMPONENTS", path):
        match = COMPONENT.match(re.sub(r"\s+", " ", entry))
        status = STATUS.search(match.group(3)) if match else None
        if not status:
            raise CheckError("%s line %d: unparsed component: %s" % (path, number, entry[:80]))
        name, master = match.group(1), match.group(2)
        if master not in masters:
            raise CheckError("%s line %d: no LEF for %s" % (path, number, master))
        if status.group(2):
            raise CheckError("%s line %d: %s is unplaced" % (path, number, name))
        place = re.search(r"\( (-?\d+) (-?\d+) \) (F?[NSEW])\b", match.group(3))
        width, height = masters[master][:2]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(place.group(1)) / units + width / 2
        y = int(place.group(2)) / units + height / 2
        components[name.replace("\\", "")] = (master, x, y)
    nets, wires = {}, {}
    for number, entry in section(lines, "NETS", path):
        match = re.match(r"- (\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)(.*)$", entry)
        if not match:
            raise CheckError("%s line %d: unparsed net: %s" % (path, number, entry[:80]))
        name = match.group(1).replace("\\", "")
        nets[name] = [(instance.replace("\\", ""), pin)
                      for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        wires[name] = match.group(3)
    return units, components, nets, wires


def wire_length(routing, units):
    """Length in um of a net's routed wires: the steps between the points of each segment."""
    total, previous = 0.0, None
    tokens = re.findall(r"\(|\)|[^\s()]+", routing)
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            previous = None
        elif token == "RECT":
            index = tokens.index(")", index)
        elif token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) < 2:
                raise CheckError("unparsed point in %s" % " ".join(tokens[index:end + 1]))
            point = [previous[axis] if value == "*" and previous else value for axis, value in enumerate(values[:2])]
            point = [int(value) for value in point]
            if previous is not None:
                total += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / units
            previous = point
            index = end
        index += 1
    return total


def leakage(masters, paths):
    """{master: leakage in nW}, the state-averaged figure on VDD of each library cell named."""
    found = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = re.search(r'leakage_power_unit : "1(\w+)"', text)
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}.get(unit.group(1) if unit else "")
        if scale is None:
            raise CheckError("%s: no leakage unit of pW, nW or uW" % path)
        for master in masters - found.keys():
            start = text.find("cell (%s)" % master)
            if start < 0:
                continue
            end = text.find("\n  cell (", start + 1)
            body = text[start:end if end > 0 else len(text)]
            groups = re.findall(r"leakage_power \(\) \{(.*?)\}", body, re.S)
            plain = [float(re.search(r"value : ([-\d.eE+]+)", group).group(1)) for group in groups
                     if "when" not in group and "VDD" in group]
            if not plain:
                raise CheckError("%s: %s has no leakage without a state" % (path, master))
            found[master] = plain[0] * scale
    missing = masters - found.keys()
    if missing:
        raise CheckError("no leakage figure for %s" % ", ".join(sorted(missing)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--config", required=True, help="the level's settings")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    parser.add_argument("--liberty", action="append", default=[], help="default: the kit's typical RVT libraries")
    parser.add_argument("--revision", help="the revision that the settings are read for")
    args = parser.parse_args()
    label = os.path.basename(args.def_path)

    try:
        if "FLOW_HOME" not in os.environ:
            raise CheckError("FLOW_HOME is not set, so the kit's LEF is out of reach")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))) + args.lef
        libraries = args.liberty or sorted(path for pattern in LEAKAGE_LIBRARIES
                                           for path in glob.glob(os.path.join(platform, "lib", "NLDM", pattern)))
        if not lefs or not libraries:
            raise CheckError("no LEF or Liberty of the kit under %s" % platform)
        planned, tie, reach = read_settings(args.config, args.revision)
        masters = read_lefs(lefs)
        units, components, nets, wires = read_def(args.def_path, masters)
    except (OSError, ValueError, CheckError) as error:
        print("FAIL spare cells: %s" % error)
        return 1

    # groups by index, and each pin's net
    groups, cells = {}, []
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((match.group(2), name, master, x, y))
        elif masters[master][2] == "CORE" and not PHYSICAL.match(master):
            cells.append((name, x, y))
    net_of, driver = {}, {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance in components and masters[components[instance][0]][3].get(pin) == "OUTPUT":
                driver[net] = instance

    # a complete group holds every planned kind on its master, tied low by its own ties, outputs unloaded
    complete, faults = {}, []
    for index, members in sorted(groups.items()):
        problems = []
        for kind, (master, count) in planned.items():
            found = [member for member in members if member[0] == kind and member[2] == master]
            if len(found) < count:
                problems.append("%s %d of %d" % (kind, len(found), count))
        ties = {member[1] for member in members if member[0] == "tie" and member[2] == tie}
        if not ties:
            problems.append("no %s" % tie)
        for kind, name, master, _, _ in members:
            if kind == "tie":
                continue
            for pin, direction in masters[master][3].items():
                net = net_of.get((name, pin))
                if direction == "INPUT" and driver.get(net) not in ties:
                    problems.append("%s/%s not on a tie of the group" % (name, pin))
                elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                    problems.append("%s/%s drives %s" % (name, pin, net))
        if problems:
            contents = ", ".join("%s %s" % (name, master) for _, name, master, _, _ in sorted(members, key=lambda m: m[1]))
            faults.append("spare group %d is incomplete: %s (holds %s)" % (index, "; ".join(problems), contents))
        else:
            corners = [max(sign_x * x + sign_y * y for _, _, _, x, y in members)
                       for sign_x, sign_y in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
            complete[index] = (corners, members[0][3], members[0][4])

    # each cell's nearest complete group, searched ring by ring of bins as wide as the reach
    worst = (0.0, None, None)
    if not complete:
        faults.append("no complete spare group")
    elif cells:
        bins = {}
        for index, (_, x, y) in complete.items():
            bins.setdefault((int(x // reach), int(y // reach)), []).append(index)
        span = max(max(abs(i), abs(j)) for i, j in bins) + max(int(abs(v) // reach) for cell in cells for v in cell[1:]) + 2
        for name, x, y in cells:
            home = (int(x // reach), int(y // reach))
            best, nearest, ring = None, None, 0
            while ring <= span and (best is None or best > (ring - 1) * reach):
                for i in range(home[0] - ring, home[0] + ring + 1):
                    for j in range(home[1] - ring, home[1] + ring + 1):
                        if max(abs(i - home[0]), abs(j - home[1])) != ring:
                            continue
                        for index in bins.get((i, j), ()):
                            corners = complete[index][0]
                            distance = max(corners[0] - x - y, corners[1] - x + y, corners[2] + x - y, corners[3] + x + y)
                            if best is None or distance < best:
                                best, nearest = distance, index
                ring += 1
            if best > worst[0]:
                worst = (best, name, (x, y, nearest))

    # the spares' own cost
    spare_names = {member[1] for members in groups.values() for member in members}
    area = sum(masters[components[name][0]][0] * masters[components[name][0]][1] for name in spare_names)
    tie_nets = [net for net, instance in driver.items() if instance in spare_names]
    wire = 0.0
    try:
        for net in tie_nets:
            wire += wire_length(wires[net], units)
        power = leakage({components[name][0] for name in spare_names}, libraries)
    except (OSError, ValueError, CheckError) as error:
        print("FAIL spare cells: %s: %s" % (label, error))
        return 1
    print("spares: %d groups, %d complete, %d cells, %.1f um2, leakage %.2f nW at TT, tie wires %.1f um on %d nets"
          % (len(groups), len(complete), len(spare_names), area, sum(power[components[name][0]] for name in spare_names),
             wire, len(tie_nets)))
    if worst[1] is not None:
        x, y, index = worst[2]
        print("spares: %d cells, the farthest %s at (%.2f, %.2f), %.2f um from group %d"
              % (len(cells), worst[1], x, y, worst[0], index))
        if worst[0] > reach:
            faults.append("%s lies %.2f um from its nearest complete group, above %.0f um" % (worst[1], worst[0], reach))

    for fault in faults:
        print("FAIL %s" % fault)
    print("%s spare cells of %s: %d groups, largest distance %.2f um (limit %.0f um)"
          % ("FAIL" if faults else "PASS", label, len(groups), worst[0], reach))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
