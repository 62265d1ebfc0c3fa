#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist, writes a shift testbench for it, and judges the simulation."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Connectivity, NetlistError, kit_lefs, module_directions, read_directions, read_netlist  # noqa: E402
from stages import latest  # noqa: E402

# repair may buffer a chain with clock inverters (CKINVDC) as well
FEEDTHROUGH = ("BUF", "HB", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
# flops and latches without a scan input
PLAIN_REGISTER = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
REGISTER = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)")
ASYNC_PINS = ("RESETN", "SETN", "RESET", "SET")
# a flop whose data comes from a reset pin is a synchronizer's first stage
RESET_PORT = re.compile(r".*_rst_n$")
# spare cells, whose flops have a tied clock and stay off the chains
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
CLOCKS = {"clk", "core_clk", "apb_clk"}
HELD_HIGH = {"scan_en", "test_mode", "rst_n", "core_rst_n", "apb_rst_n"}
SHIFT_PERIOD_NS = 10


def scan_index(bit, port):
    match = re.fullmatch(r"%s\[(\d+)\]" % port, bit)
    return int(match.group(1)) if match else None


def source(wiring, module, net, through):
    """The port or (instance, pin) that drives net, walked back through the cells of through {prefix: input}."""
    for _ in range(1000):
        if net in wiring.port_of and not wiring.drivers.get(net):
            return wiring.port_of[net][0]
        drivers = wiring.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        name, pin = drivers[0]
        master = module.instances[name].master
        entry = next((passed for prefix, passed in through.items() if master.startswith(prefix)), None)
        if entry is None:
            return drivers[0]
        net = wiring.pin_net.get((name, entry))
    return None


def first_stage(wiring, module, flop):
    """True of a flop whose data comes, through buffers at most, from a reset pin or a flop of another clock."""
    def clock(name):
        return source(wiring, module, wiring.pin_net.get((name, "CLK")),
                      {prefix: "A" for prefix in FEEDTHROUGH} | {"ICG": "CLK"})

    origin = source(wiring, module, wiring.pin_net.get((flop, "D")), {prefix: "A" for prefix in FEEDTHROUGH})
    if isinstance(origin, str):
        return bool(RESET_PORT.match(origin))
    if origin is None or not REGISTER.match(module.instances[origin[0]].master):
        return False
    return clock(origin[0]) != clock(flop)


def trace(module, directions, blocks):
    """Each chain of module as {index: {length, inverted, end}}; blocks holds the chains of hardened blocks."""
    wiring = Connectivity(module, directions)
    chains = {}
    faults = []
    on_chain = set()

    def next_stops(net):
        """Scan inputs, block scan inputs and scan outputs behind net, through buffers and inverters."""
        frontier, seen, stops = [(net, 0)], set(), []
        while frontier:
            current, inverted = frontier.pop()
            if (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            for bit in wiring.port_of.get(current, []):
                index = scan_index(bit, "scan_out")
                if index is not None:
                    stops.append(("out", index, inverted))
            for inst_name, pin in wiring.loads.get(current, []):
                instance = module.instances[inst_name]
                if SCAN_FLOP.match(instance.master) and pin == "SI":
                    stops.append(("flop", inst_name, inverted))
                elif instance.master in blocks and scan_index(pin, "scan_in") is not None:
                    stops.append(("block", (inst_name, scan_index(pin, "scan_in")), inverted))
                elif instance.master.startswith(FEEDTHROUGH) and pin == "A":
                    output = wiring.pin_net.get((inst_name, "Y"))
                    if output is not None:
                        frontier.append((output, inverted ^ instance.master.startswith(INVERTING)))
        return stops

    inputs = sorted((index, bit) for bit in module.port_bits("input")
                    for index in [scan_index(bit, "scan_in")] if index is not None)
    if not inputs:
        faults.append("%s has no scan_in port" % module.name)
    for index, bit in inputs:
        net, length, inverted, visited, last = wiring.net(bit), 0, 0, set(), None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append("chain %d %s after %d flops" % (index, "forks" if stops else "ends in no scan_out", length))
                break
            kind, what, through = stops[0]
            inverted ^= through
            if kind == "out":
                if what != index:
                    faults.append("chain %d from scan_in[%d] comes out at scan_out[%d]" % (index, index, what))
                if last is not None and first_stage(wiring, module, last):
                    faults.append("chain %d ends on the synchronizer first stage %s" % (index, last))
                chains[index] = {"length": length, "inverted": inverted}
                break
            if what in visited:
                faults.append("chain %d loops at %s" % (index, what))
                break
            visited.add(what)
            last = what if kind == "flop" else None
            if kind == "flop":
                on_chain.add(what)
                length += 1
                if (what, "QN") in wiring.pin_net:
                    inverted ^= 1
                    net = wiring.pin_net[(what, "QN")]
                elif (what, "Q") in wiring.pin_net:
                    net = wiring.pin_net[(what, "Q")]
                else:
                    faults.append("chain %d stops at %s, whose output is open" % (index, what))
                    break
            else:
                inst_name, inner = what
                inner_chain = blocks[module.instances[inst_name].master].get(inner)
                out_pin = (inst_name, "scan_out[%d]" % inner)
                if inner_chain is None or out_pin not in wiring.pin_net:
                    faults.append("chain %d enters %s at scan_in[%d], which has no chain out" % (index, inst_name, inner))
                    break
                length += inner_chain["length"]
                inverted ^= inner_chain["inverted"]
                net = wiring.pin_net[out_pin]
    flops = [name for name, instance in module.instances.items()
             if SCAN_FLOP.match(instance.master) and not SPARE.match(name)]
    missing = [name for name in flops if name not in on_chain]
    if missing:
        faults.append("%d of %d scan flops are on no chain, first %s" % (len(missing), len(flops), missing[0]))
    return chains, faults


def unscanned_pattern(path, revision):
    """The name pattern of the flops that the level's flow settings keep off the chains."""
    script = "set revision {%s}\n" % revision
    script += "if {[catch {source {%s}} message]} {puts stderr $message; exit 1}\n" % path
    script += 'puts "unscanned\t$unscanned_pattern"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    found = re.search(r"^unscanned\t(.*)$", result.stdout, re.M)
    if result.returncode or not found:
        raise NetlistError("%s gives no unscanned_pattern: %s" % (path, result.stderr.strip() or "no output"))
    return found.group(1).strip()


def plain_registers(module, pattern):
    """Flops and latches of a module that are not scan flops, but for those that the pattern keeps off."""
    return sorted(name for name, instance in module.instances.items()
                  if PLAIN_REGISTER.match(instance.master) and not (pattern and fnmatch.fnmatchcase(name, pattern)))


def kept_without_clear(module, pattern, directions):
    """Registers that the pattern keeps off the chains although no asynchronous clear or set holds them off."""
    return sorted(name for name, instance in module.instances.items()
                  if pattern and fnmatch.fnmatchcase(name, pattern) and PLAIN_REGISTER.match(instance.master)
                  and not any(pin in directions.get(instance.master, {}) for pin in ASYNC_PINS))


def pattern(chain):
    """Alternating bits, the chain's number, a walking one and a walking zero."""
    bits = [0, 1] * 8 + [0, 0, 1] + [(chain >> shift) & 1 for shift in range(6, -1, -1)]
    return bits + [0] * 6 + [1] + [0] * 6 + [1] * 6 + [0] + [1] * 6


def stream(chain, cycles):
    """The bits shifted into one chain, the pattern followed by alternating bits."""
    bits = pattern(chain)
    while len(bits) < cycles:
        bits.append(len(bits) & 1)
    return bits[:cycles]


def testbench(module, chains, cycles, stimulus_path):
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += ["  reg clk = 1'b0;", "  reg [%d:0] scan_in;" % (count - 1), "  wire [%d:0] scan_out;" % (count - 1),
              "  reg [%d:0] stimulus [0:%d];" % (count - 1, cycles - 1), "  integer cycle;", ""]
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("scan_in", "scan_out"):
            connections.append(".%s(%s)" % (port, port))
        elif direction == "input":
            width = len(module.bits(port))
            if port in CLOCKS:
                value = "clk"
            elif port in HELD_HIGH:
                value = "1'b1"
            else:
                value = "%d'd0" % width
            connections.append(".%s(%s)" % (port, value))
        else:
            connections.append(".%s()" % port)
    lines.append("  %s dut (" % module.name)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines += ["  );", ""]
    lines += ["  always #%g clk = ~clk;" % (SHIFT_PERIOD_NS / 2), ""]
    lines += [
        "  initial begin",
        '    $readmemb("%s", stimulus);' % stimulus_path,
        "    for (cycle = 0; cycle <= %d; cycle = cycle + 1) begin" % cycles,
        "      scan_in = cycle < %d ? stimulus[cycle] : '0;" % cycles,
        "      #%g;" % (SHIFT_PERIOD_NS * 0.4),
        '      $display("shift %0d %b", cycle, scan_out);',
        "      #%g;" % (SHIFT_PERIOD_NS * 0.6),
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def prepare(args):
    paths = args.netlist
    if not paths:
        paths = []
        for level in [args.top] + args.block:
            path, stage = latest(args.build, level, args.revision, "v")
            if path is None:
                raise NetlistError("no netlist of %s revision %s under %s" % (level, args.revision, args.build))
            print("scan shift: %s from stage %s (%s)" % (level, stage, path))
            paths.append(path)
    netlists = {}
    for path in paths:
        netlists.update(read_netlist(path))
    if args.top not in netlists:
        raise NetlistError("no module %s in %s" % (args.top, ", ".join(paths)))
    directions = read_directions(kit_lefs())
    directions.update(module_directions(netlists))

    # chains of the hardened blocks first, then of the level itself
    blocks = {}
    faults = []
    for name in args.block:
        if name not in netlists:
            raise NetlistError("no module %s among the netlists" % name)
        blocks[name], block_faults = trace(netlists[name], directions, {})
        faults += ["%s: %s" % (name, fault) for fault in block_faults]
    chains, top_faults = trace(netlists[args.top], directions, blocks)
    faults += top_faults
    if args.settings:
        kept = unscanned_pattern(args.settings, args.revision)
        plain = plain_registers(netlists[args.top], kept)
        # Only an asynchronous clear keeps a flop off the chains. A plain
        # synchronizer's flops are scan flops like any other.
        unclear = kept_without_clear(netlists[args.top], kept, directions)
        if plain:
            faults.append("%s: %d flops without a scan input, first %s" % (args.top, len(plain), plain[0]))
        if unclear:
            faults.append("%s: %d flops kept off the chains have no asynchronous clear or set, first %s"
                          % (args.top, len(unclear), unclear[0]))
        if not plain and not unclear:
            print("scan shift: every flop of %s is a scan flop%s" % (
                args.top, ", but for the asynchronously cleared %s" % kept if kept else ""))
    if chains and sorted(chains) != list(range(max(chains) + 1)):
        faults.append("chains %s are not numbered from 0 without a gap" % sorted(chains))
    if faults:
        for fault in faults:
            print("FAIL %s" % fault)
        print("FAIL scan shift of %s: the chains could not be traced" % args.top)
        return 1

    cycles = max(chain["length"] for chain in chains.values()) + len(pattern(0))
    os.makedirs(args.out, exist_ok=True)
    stimulus_path = os.path.abspath(os.path.join(args.out, "stimulus.mem"))
    streams = {index: stream(index, cycles) for index in chains}
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[index][cycle]) for index in sorted(chains, reverse=True)) + "\n")
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(testbench(netlists[args.top], chains, cycles, stimulus_path))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(args.model + paths + [bench]) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"top": args.top, "cycles": cycles, "chains": chains, "started": time.time()}, handle, indent=1)
    lengths = sorted({chain["length"] for chain in chains.values()})
    print("scan shift of %s: %d chains of %s flops, %d shift cycles" %
          (args.top, len(chains), ", ".join(map(str, lengths)), cycles))
    return 0


def judge(args):
    plan_path = os.path.join(args.out, "chains.json")
    if not os.path.isfile(plan_path) or not os.path.isfile(args.log):
        print("FAIL scan shift: %s or %s is missing" % (plan_path, args.log))
        return 1
    plan = json.load(open(plan_path))
    chains = {int(index): chain for index, chain in plan["chains"].items()}
    cycles = plan["cycles"]
    count = max(chains) + 1
    samples = {}
    finished = False
    for line in open(args.log):
        match = re.match(r"shift (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            if len(match.group(2)) != count:
                print("FAIL scan shift: a sample of %d bits for %d chains: %s" % (len(match.group(2)), count, line.strip()))
                return 1
            samples[int(match.group(1))] = match.group(2)[::-1].lower()
        elif line.startswith("shift done"):
            finished = True
    if not finished or sorted(samples) != list(range(cycles + 1)):
        print("FAIL scan shift of %s: the simulation ended after %d of %d samples" % (plan["top"], len(samples), cycles + 1))
        return 1

    faults = []
    for index, chain in sorted(chains.items()):
        bits = stream(index, cycles)
        length, inverted = chain["length"], chain["inverted"]
        wrong = [(cycle, samples[cycle][index], (bits[cycle - length] ^ inverted))
                 for cycle in range(length, cycles + 1) if samples[cycle][index] != str(bits[cycle - length] ^ inverted)]
        if wrong:
            cycle, got, wanted = wrong[0]
            faults.append("chain %d (%d flops, %s): %d of %d bits wrong, first at shift %d: %s for %d"
                          % (index, length, "inverting" if inverted else "not inverting", len(wrong),
                             cycles + 1 - length, cycle, got, wanted))
    seconds = time.time() - plan["started"]
    for fault in faults:
        print("FAIL %s" % fault)
    lengths = [chain["length"] for chain in chains.values()]
    verdict = "FAIL" if faults else "PASS"
    print("%s scan shift of %s: %d of %d chains shift exactly (%d to %d flops, %d flops in all), %d cycles, %.0f s"
          % (verdict, plan["top"], len(chains) - len(faults), len(chains), min(lengths), max(lengths), sum(lengths),
             cycles, seconds))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", default=[], help="default: the latest stage of each level")
    setup.add_argument("--build", default="build")
    setup.add_argument("--revision", default="a")
    setup.add_argument("--model", action="append", default=[], help="cell and macro models for the simulator")
    setup.add_argument("--block", action="append", default=[], help="hardened block whose chains pass through")
    setup.add_argument("--settings", help="the level's flow settings: every flop of the level but those of its "
                                          "unscanned_pattern must then be a scan flop")
    setup.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("FAIL scan shift: %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
