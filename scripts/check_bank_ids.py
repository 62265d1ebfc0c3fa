#!/usr/bin/env python3
"""Holds every partition's bank_id pins to tie cells or constants that spell the partition's own number."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, kit_lefs, module_directions, read_directions, read_netlist  # noqa: E402

TIE = re.compile(r"^TIE(HI|LO)x")
TIE_VALUE = {"HI": "1", "LO": "0"}
INSTANCE = re.compile(r"^u_bank(\d+)$")
CONSTANT = ("0", "1")


class Nets:
    """Every connection of each net of one module, with assigned nets and constants joined."""

    def __init__(self, module):
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        # a constant stays the root of its group, so a net assigned a constant reads as that constant
        for left, right in module.aliases:
            left, right = find(left), find(right)
            if left in CONSTANT and right in CONSTANT and left != right:
                raise NetlistError("%s: 1'b0 and 1'b1 are assigned to one net" % module.name)
            if left in CONSTANT:
                parent[right] = left
            else:
                parent[left] = right
        self.find = find
        self.pins = {}
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    self.pins.setdefault(find(bit), []).append((instance, name))
        self.ports = {}
        for direction in ("input", "output", "inout"):
            for bit in module.port_bits(direction):
                self.ports.setdefault(find(bit), []).append((bit, direction))


def value_of(net, nets, directions, loads):
    """The constant on one partition pin's net, or the reason that it is not one; loads holds (master, pin) known as inputs."""
    if net in CONSTANT:
        return net, ""
    if net in ("x", "z"):
        return None, "left at 1'b%s" % net
    faults, values = [], set()
    for bit, direction in nets.ports.get(net, []):
        if direction != "output":
            faults.append("driven by the %s port %s" % (direction, bit))
    for instance, name in nets.pins.get(net, []):
        base = re.sub(r"\[\d+\]$", "", name)
        if (instance.master, base) in loads:
            continue
        tie = TIE.match(instance.master)
        known = directions.get(instance.master)
        direction = known.get(base) if known else None
        if tie and direction == "OUTPUT":
            values.add(TIE_VALUE[tie.group(1)])
        elif direction == "INPUT":
            continue
        elif direction is None:
            faults.append("joined to %s/%s, whose direction is not known" % (instance.name, name))
        else:
            faults.append("driven by %s/%s (%s)" % (instance.name, name, instance.master))
    if faults:
        more = " and %d more" % (len(faults) - 3) if len(faults) > 3 else ""
        return None, "; ".join(faults[:3]) + more
    if not values:
        return None, "on net %s, which nothing drives" % net
    if len(values) > 1:
        return None, "on net %s, driven by both a TIEHI and a TIELO" % net
    return values.pop(), ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default="build/lsq_top_950/b/final/lsq_top.v",
                        help="the top's netlist; default: the 950 MHz grade's final one")
    parser.add_argument("--top", default="lsq_top")
    parser.add_argument("--partition", default="lsq_bank")
    parser.add_argument("--pin", default="bank_id")
    parser.add_argument("--count", type=int, default=8, help="partitions that the top must hold")
    parser.add_argument("--lef", action="append", default=[],
                        help="the partition's abstract, for the direction of its other pins on a tie's net")
    args = parser.parse_args()

    try:
        if "FLOW_HOME" not in os.environ:
            raise NetlistError("FLOW_HOME is not set, so the kit's LEF is out of reach")
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError("%s holds no module %s" % (args.netlist, args.top))
        top = modules[args.top]
        directions = read_directions(kit_lefs() + args.lef)
        directions.update(module_directions(modules))
        nets = Nets(top)
    except (NetlistError, OSError) as error:
        print("FAIL bank IDs: %s" % error)
        return 1

    faults = []
    partitions = {}
    for instance in top.instances.values():
        if instance.master != args.partition:
            continue
        number = INSTANCE.match(instance.name)
        if not number:
            faults.append("partition %s is not named u_bankN" % instance.name)
            continue
        partitions[int(number.group(1))] = instance
    if sorted(partitions) != list(range(args.count)):
        faults.append("%s holds partitions %s, planned u_bank0 to u_bank%d"
                      % (args.netlist, ", ".join("u_bank%d" % number for number in sorted(partitions)) or "none",
                         args.count - 1))
    width = max(1, (args.count - 1).bit_length())

    print("%s: %d partitions of %s" % (args.netlist, len(partitions), args.partition))
    for number, instance in sorted(partitions.items()):
        bits = instance.pins.get(args.pin)
        if bits is None:
            faults.append("%s has no %s connection" % (instance.name, args.pin))
            continue
        if len(bits) < width:
            faults.append("%s: %s has %d bits, too few for %d partitions" % (instance.name, args.pin, len(bits), args.count))
            continue
        spelled, broken = [], False
        for index, bit in enumerate(bits):
            pin = "%s[%d]" % (args.pin, len(bits) - 1 - index)
            value, how = value_of(nets.find(bit), nets, directions, {(args.partition, args.pin)})
            if value is None:
                faults.append("%s/%s is not tied: %s" % (instance.name, pin, how))
                broken = True
            spelled.append(value or "?")
        word = "".join(spelled)
        if broken:
            print("%s: %s = %s" % (instance.name, args.pin, word))
            continue
        found = int(word, 2)
        print("%s: %s = %s (%d)" % (instance.name, args.pin, word, found))
        if found != number:
            faults.append("%s has %s %s (%d), not %s (%d)"
                          % (instance.name, args.pin, word, found, format(number, "0%db" % len(bits)), number))

    for fault in faults:
        print("FAIL bank IDs: %s" % fault)
    if faults:
        return 1
    print("PASS bank IDs: every %s pin of u_bank0 to u_bank%d is tied to the partition's own number"
          % (args.pin, args.count - 1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
