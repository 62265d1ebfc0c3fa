#!/usr/bin/env python3
"""Holds every asynchronously asserted reset to the clock domain that it resets, in a synthesized netlist."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, kit_lefs, module_directions, read_directions, read_netlist  # noqa: E402

# each reset pin and the clock of the domain that it resets
RESET_CLOCKS = {"core_rst_n": "core_clk", "apb_rst_n": "apb_clk"}
RESET_PORT = re.compile(r".*rst_n$")

FEEDTHROUGH = ("BUF", "HB", "INV", "CKINV")
SEQUENTIAL = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PIN = "CLK"
CLEAR_PINS = ("RESETN", "RESET")
SET_PINS = ("SETN", "SET")
LISTED = 20


def register(name):
    """An instance as sign-off names its register, without synthesis's cell suffix ($_DFF_PN0_)."""
    return re.sub(r"\$.*$", "", name)


class Wiring:
    """Drivers and loads of every net of one module; the pins of a black box are loads of unknown direction."""

    def __init__(self, module, directions, cells):
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.module = module
        self.cells = cells
        self.drivers, self.loads, self.pin_net, self.outputs = {}, {}, {}, {}
        for instance in module.instances.values():
            pins = directions.get(instance.master)
            for pin, bits in instance.pins.items():
                direction = pins.get(pin) if pins is not None else None
                if pins is not None and direction is None:
                    raise NetlistError("%s has no pin %s (%s)" % (instance.master, pin, instance.name))
                for index, bit in enumerate(bits):
                    if bit in "01xz":
                        continue
                    name = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index)
                    net = find(bit)
                    self.pin_net[(instance.name, name)] = net
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append((instance.name, name))
                        self.outputs.setdefault(instance.name, []).append(net)
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))
        self.port_net = {bit: find(bit) for bit in module.port_bits("input") + module.port_bits("output")}
        self.input_of = {}
        for bit in module.port_bits("input"):
            self.input_of.setdefault(find(bit), bit)

    def master(self, name):
        return self.module.instances[name].master

    def block(self, name):
        """True of a hardened block or black box, any instance that is not a kit cell."""
        return self.master(name) not in self.cells


def trace_clock(wiring, net, clocks):
    """The clock port behind a clock pin's net, through buffers, inverters and clock gates, or None."""
    for _ in range(1000):
        if net in wiring.input_of:
            port = wiring.input_of[net]
            return port if port in clocks else None
        drivers = wiring.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name, _ = drivers[0]
        master = wiring.master(name)
        if master.startswith(FEEDTHROUGH):
            net = wiring.pin_net.get((name, "A"))
        elif CLOCK_GATE.match(master):
            net = wiring.pin_net.get((name, CLOCK_PIN))
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's synthesized netlist")
    parser.add_argument("--top", default="lsq_top")
    args = parser.parse_args()
    label = "reset domains"

    try:
        if "FLOW_HOME" not in os.environ:
            raise NetlistError("FLOW_HOME is not set, so the kit's LEF is out of reach")
        modules = read_netlist(args.netlist)
        if args.top not in modules:
            raise NetlistError("%s holds no module %s" % (args.netlist, args.top))
        directions = read_directions(kit_lefs())
        cells = set(directions)
        directions.update(module_directions(modules))
        wiring = Wiring(modules[args.top], directions, cells)
    except (NetlistError, OSError) as error:
        print("FAIL %s: %s" % (label, error))
        return 1

    # every reset pin of the level must have its clock in the table, and both must be ports
    inputs = set(wiring.module.port_bits("input"))
    clocks = set(RESET_CLOCKS.values())
    faults = []
    for port in sorted(inputs):
        if RESET_PORT.match(port) and port not in RESET_CLOCKS:
            faults.append("%s has no clock of its own in this check's table" % port)
    for port in sorted(set(RESET_CLOCKS) | clocks):
        if port not in inputs:
            faults.append("%s is not an input of %s" % (port, args.top))
    if faults:
        for fault in faults:
            print("FAIL %s: %s" % (label, fault))
        return 1

    clock_cache = {}

    def clock_of(name):
        if name not in clock_cache:
            net = wiring.pin_net.get((name, CLOCK_PIN))
            clock_cache[name] = trace_clock(wiring, net, clocks) if net else None
        return clock_cache[name]

    def block_clocks(name):
        found = set()
        for (instance, _), net in wiring.pin_net.items():
            if instance == name:
                clock = trace_clock(wiring, net, clocks)
                if clock:
                    found.add(clock)
        return found

    # flops cleared or set from a reset pin, through buffers and inverters
    synchronizers = {}
    for port, expected in sorted(RESET_CLOCKS.items()):
        frontier, seen, cleared = [wiring.port_net[port]], set(), []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in wiring.loads.get(net, []):
                master = wiring.master(name)
                if master.startswith(FEEDTHROUGH) and pin == "A":
                    frontier += wiring.outputs.get(name, [])
                elif SEQUENTIAL.match(master) and pin in CLEAR_PINS + SET_PINS:
                    cleared.append((name, "cleared" if pin in CLEAR_PINS else "set"))
        if not cleared:
            faults.append("%s clears or sets no flop asynchronously, so its synchronizer was not found" % port)
        for name, how in sorted(cleared):
            clock = clock_of(name)
            print("%s: %s %s, clocked by %s" % (port, how, register(name), clock or "no traced clock"))
            if clock != expected:
                faults.append("%s is %s by %s and clocked by %s, not %s" % (
                    register(name), how, port, clock or "no clock port", expected))
            else:
                synchronizers[name] = (port, clock)

    # what each synchronizer's output reaches through combinational cells
    reached, foreign = 0, {}
    for sync, (port, clock) in sorted(synchronizers.items()):
        frontier, seen, ends = list(wiring.outputs.get(sync, [])), set(), set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in wiring.loads.get(net, []):
                master = wiring.master(name)
                if wiring.block(name) or SEQUENTIAL.match(master):
                    ends.add((name, pin))
                else:
                    frontier += wiring.outputs.get(name, [])
        for name, pin in sorted(ends):
            if wiring.block(name):
                found = block_clocks(name)
                other = ", ".join(sorted(found - {clock})) or ("no clock port" if not found else "")
                if found == {clock}:
                    reached += 1
                    continue
                problem = "%s/%s, clocked by %s" % (register(name), pin, other)
            else:
                found = clock_of(name)
                if pin != CLOCK_PIN and found == clock:
                    reached += 1
                    continue
                where = "clock pin" if pin == CLOCK_PIN else pin
                problem = "%s (%s), clocked by %s" % (register(name), where, found or "no clock port")
            foreign.setdefault((register(sync), port, clock), []).append(problem)
    violations = len(faults) + sum(len(problems) for problems in foreign.values())
    for (sync, port, clock), problems in sorted(foreign.items()):
        for problem in problems[:LISTED]:
            faults.append("%s, the %s synchronizer on %s, reaches %s" % (sync, port, clock, problem))
        if len(problems) > LISTED:
            faults.append("%s reaches %d more flops of another clock" % (sync, len(problems) - LISTED))

    for fault in faults:
        print("FAIL %s: %s" % (label, fault))
    counts = ", ".join("%s %d on %s" % (port, sum(1 for p, _ in synchronizers.values() if p == port), clock)
                       for port, clock in sorted(RESET_CLOCKS.items()))
    if faults:
        print("FAIL %s of %s: %d violations" % (label, args.netlist, violations))
        return 1
    print("PASS %s of %s: flops cleared from each reset pin: %s; their outputs reach %d registers and blocks, "
          "each on the synchronizer's clock" % (label, args.netlist, counts, reached))
    return 0


if __name__ == "__main__":
    sys.exit(main())
