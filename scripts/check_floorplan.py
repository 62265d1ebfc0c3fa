#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
TOP_LAYER = {"lsq_bank": "M5", "lsq_top": "M7"}
CHAINS = {"lsq_bank": {"core_clk": 8}, "lsq_top": {"core_clk": 4, "apb_clk": 1}}
CLOCK_PORTS = {"lsq_bank": {"clk": "core_clk"}, "lsq_top": {"core_clk": "core_clk", "apb_clk": "apb_clk"}}
MAX_CHANNEL_UM = 12.0
TOP_ASPECT = 2.2
CUT_GRID_UM = 8.64
TOP_EDGES = {
    "west": ["ldi*", "ldv*", "sti*", "stv*"],
    "east": ["fwd*"],
    "north": ["rob_*", "viol_*", "core_clk", "core_rst_n"],
    "south": ["apb_*", "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
TOP_EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}, "south": {"M5", "M7"}}
# spare cells, whose flops have a tied clock and stay off the chains
SPARE = re.compile(r"^spare_\d+_[a-z0-9]+_\d+$")
# cells that pass a signal through unchanged, and the input that they pass
FEEDTHROUGH_INPUTS = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A", "ICG": "CLK"}
# a flop whose data comes from a reset pin is a synchronizer's first stage
RESET_PORT = "*_rst_n"
ASYNC_PINS = ("RESETN", "SETN", "RESET", "SET")

faults = []


def fail(message):
    faults.append(message)


def plain(name):
    return name.replace("\\", "")


def layer_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 99


def read_settings(path, names):
    script = "source {%s}\n" % path
    for name in names:
        script += 'if {[info exists %s]} {puts "%s\\t[set %s]"}\n' % (name, name, name)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("\t", 1) for line in output.splitlines())


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = macro.group(1), macro.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = []
                for port in re.finditer(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
                    for rect in re.finditer(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", port.group(2)):
                        rects.append((port.group(1), *map(float, rect.groups())))
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                "pins": pins,
                "block": bool(re.search(r"CLASS BLOCK", body)),
                "tap": bool(re.search(r"CLASS CORE WELLTAP", body)),
            }
    return masters


def section(text, name):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = map(int, row.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for line in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M):
        place = re.search(r"(PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line.group(3))
        components[line.group(1)] = {
            "master": line.group(2),
            "location": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for entry in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
        name = entry.split()[0]
        net = re.search(r"\+ NET (\S+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for layer, place in zip(re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry),
                                re.finditer(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)):
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            shapes.append((layer.group(1), x, y))
        pins[name] = {"net": net.group(1) if net else None, "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    nets = {}
    for entry in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
        name = entry.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "SPECIALNETS")))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers}


def box(component, masters):
    x, y = component["location"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master, orient):
    """Edge of the placed macro on which its signal pins lie."""
    width, height = master["size"]
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] != "SIGNAL":
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    if orient in ("MY", "FN", "R180", "S"):
        x = width - x
    if orient in ("MX", "FS", "R180", "S"):
        y = height - y
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def edge_of(pin, die):
    _, x, y = pin["shapes"][0]
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def core_area(rows):
    return (max(row[2] for row in rows) - min(row[0] for row in rows)) * \
        (max(row[1] for row in rows) + 0.27 - min(row[1] for row in rows))


def check_start_utilization(layout, masters):
    area = 0.0
    for component in layout["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    utilization = 100.0 * area / core_area(layout["rows"])
    print("start utilization %.2f%% (target %.0f%%)" % (utilization, START_UTILIZATION_PCT))
    if abs(utilization - START_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        fail("start utilization %.2f%%, not within %.1f of %.0f%%"
             % (utilization, UTILIZATION_TOLERANCE_PCT, START_UTILIZATION_PCT))


def check_keepouts(layout, masters, halo_x, halo_y):
    macros = [(name, box(c, masters)) for name, c in layout["components"].items() if masters[c["master"]]["block"]]
    crowded = []
    for name, component in layout["components"].items():
        master = masters[component["master"]]
        if master["block"] or master["tap"] or component["location"] is None:
            continue
        cell = box(component, masters)
        for macro_name, macro in macros:
            if cell[0] < macro[2] + halo_x - 1e-6 and cell[2] > macro[0] - halo_x + 1e-6 and \
                    cell[1] < macro[3] + halo_y - 1e-6 and cell[3] > macro[1] - halo_y + 1e-6:
                crowded.append("%s in the keep-out of %s" % (plain(name), plain(macro_name)))
    print("keep-outs: %d macros, %.2f by %.2f um, %d cells inside" % (len(macros), halo_x, halo_y, len(crowded)))
    for entry in crowded[:10]:
        fail(entry)
    if len(crowded) > 10:
        fail("%d more cells in keep-outs" % (len(crowded) - 10))


def check_layers(layout, level, settings):
    top = TOP_LAYER[level]
    if settings.get("max_routing_layer") != top:
        fail("routing layers end at %s in the settings, planned %s" % (settings.get("max_routing_layer"), top))
    used = set(layout["special_layers"])
    for pin in layout["pins"].values():
        used.update(shape[0] for shape in pin["shapes"])
    above = sorted(layer for layer in used if layer_index(layer) > layer_index(top))
    if above:
        fail("shapes above %s on %s" % (top, ", ".join(above)))
    supply_layers = {shape[0] for pin in layout["pins"].values() if pin["use"] in ("POWER", "GROUND")
                     for shape in pin["shapes"]}
    if supply_layers != {top}:
        fail("supply pins on %s, planned %s alone" % (", ".join(sorted(supply_layers)) or "no layer", top))
    print("layers: routing to %s, supply pins on %s" % (settings.get("max_routing_layer"), ", ".join(sorted(supply_layers))))


def check_scan(layout, masters, level, settings, chain_report):
    components = layout["components"]
    net_of = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    driver = {}
    loads = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))
    port_nets = {name: pin["net"] for name, pin in layout["pins"].items()}

    def source(net, through):
        """Walks back through feedthrough cells to a port or the first other cell."""
        for _ in range(200):
            if net not in driver:
                for name, port_net in port_nets.items():
                    if port_net == net:
                        return ("PIN", name)
                return None
            inst, pin = driver[net]
            kind = next((k for k in through if components[inst]["master"].startswith(k)), None)
            if kind is None:
                return (inst, pin)
            net = net_of.get((inst, through[kind]))
        return None

    flops = [name for name, c in components.items() if c["master"].startswith("SDFH") and not SPARE.match(name)]
    spares = sum(1 for name, c in components.items() if c["master"].startswith("SDFH") and SPARE.match(name))
    clock_of = {}
    for flop in flops:
        origin = source(net_of.get((flop, "CLK")), FEEDTHROUGH_INPUTS)
        port = origin[1] if origin and origin[0] == "PIN" else None
        clock_of[flop] = CLOCK_PORTS[level].get(port)
        if clock_of[flop] is None:
            fail("scan flop %s has no clock port behind its clock pin" % plain(flop))

    data_through = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A"}
    first_stages = set()
    for flop in flops:
        origin = source(net_of.get((flop, "D")), data_through)
        if origin and origin[0] in clock_of and clock_of[origin[0]] != clock_of[flop]:
            first_stages.add(flop)
        elif origin and origin[0] == "PIN" and fnmatch.fnmatchcase(plain(origin[1]), RESET_PORT):
            first_stages.add(flop)

    # follow each chain from its scan_in port to its scan_out port
    scan_in = sorted((name for name in layout["pins"] if plain(name).startswith("scan_in[")),
                     key=lambda name: int(re.search(r"(\d+)", plain(name)).group(1)))
    visited = {}
    counts = {}
    for port in scan_in:
        chain = int(re.search(r"(\d+)", plain(port)).group(1))
        out_port = port.replace("scan_in", "scan_out")
        net = port_nets.get(port)
        members = []
        reached = False
        for _ in range(len(flops) + 1):
            # the next scan input, through any buffers that repair put on the way
            frontier, seen, found = [net], set(), []
            while frontier:
                current = frontier.pop()
                if current is None or current in seen:
                    continue
                seen.add(current)
                for inst, pin in loads.get(current, []):
                    if pin == "SI":
                        found.append(inst)
                    # repair may buffer a chain with clock inverters (CKINVDC) as well
                    elif any(components[inst]["master"].startswith(k) for k in ("BUF", "HB", "INV", "CKINV")):
                        frontier.append(net_of.get((inst, "Y")))
            if len(found) != 1:
                reached = not found and port_nets.get(out_port) in seen
                if len(found) > 1:
                    fail("chain %d forks after %d flops" % (chain, len(members)))
                break
            members.append(found[0])
            net = net_of.get((found[0], "QN"))
        if not members:
            continue
        if not reached:
            fail("chain %d from %s does not reach %s" % (chain, plain(port), plain(out_port)))
        clocks = {clock_of.get(member) for member in members}
        if len(clocks) != 1:
            fail("chain %d mixes clocks %s" % (chain, ", ".join(sorted(str(c) for c in clocks))))
        if members[-1] in first_stages:
            fail("chain %d ends on the synchronizer stage %s" % (chain, plain(members[-1])))
        for member in members:
            if member in visited:
                fail("%s is on chains %d and %d" % (plain(member), visited[member], chain))
            visited[member] = chain
        clock = clock_of.get(members[0])
        counts[clock] = counts.get(clock, 0) + 1
        chain_report.append("chain %d: %s, %d flops" % (chain, clock, len(members)))

    missing = [flop for flop in flops if flop not in visited]
    if missing:
        fail("%d scan flops on no chain, first %s" % (len(missing), plain(missing[0])))
    if counts != CHAINS[level]:
        fail("chains by clock %s, planned %s" % (counts, CHAINS[level]))
    unscanned = [name for name, c in components.items() if c["master"].startswith("DFF")]
    pattern = settings.get("unscanned_pattern", "")
    for name in unscanned:
        if not pattern or not fnmatch.fnmatchcase(plain(name), pattern):
            fail("flop %s is not a scan flop" % plain(name))
        elif not any(pin in masters[components[name]["master"]]["pins"] for pin in ASYNC_PINS):
            fail("flop %s is kept off the chains but has no asynchronous clear or set" % plain(name))
    print("scan: %d scan flops on %d chains %s, %d synchronizer first stages, %d flops kept off by design, "
          "%d spare flops" % (len(visited), sum(counts.values()), counts, len(first_stages), len(unscanned), spares))


def check_partition(layout, masters, settings):
    die = layout["die"]
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if not pin["shapes"]:
            fail("pin %s is not placed" % plain(name))
            continue
        layer = pin["shapes"][0][0]
        side = edge_of(pin, die)
        if side != "north" or layer != "M5":
            fail("pin %s on the %s edge on %s, planned the spine edge (north) on M5" % (plain(name), side, layer))
    print("pins: %d signal pins checked against the spine edge" %
          sum(1 for pin in layout["pins"].values() if pin["use"] == "SIGNAL"))

    # the store arrays stand on one side edge and the load tags on the other, pins facing the logic
    sides = {}
    for key in ("store_tag_pattern", "store_data_pattern", "load_tag_pattern"):
        found = [(name, c) for name, c in layout["components"].items()
                 if fnmatch.fnmatchcase(plain(name), settings[key]) and masters[c["master"]]["block"]]
        if len(found) != 1:
            fail("%s matches %d macros" % (key, len(found)))
            continue
        name, component = found[0]
        macro = box(component, masters)
        centre = (macro[0] + macro[2]) / 2
        edge = "west" if centre < (die[0] + die[2]) / 2 else "east"
        inward = "east" if edge == "west" else "west"
        facing = pin_side(masters[component["master"]], component["orient"])
        sides[key] = edge
        print("macro %s: %s edge, %s, pins face %s" % (plain(name), edge, component["orient"], facing))
        if facing != inward:
            fail("%s is %s and its pins face %s, not the logic to the %s" % (plain(name), component["orient"], facing, inward))
    if len(sides) == 3:
        if sides["store_tag_pattern"] != sides["store_data_pattern"]:
            fail("store tags and store data are on different edges")
        if sides["load_tag_pattern"] == sides["store_tag_pattern"]:
            fail("load tags share the edge of the store arrays")


def check_top(layout, other, masters, revision):
    die = layout["die"]
    rev_a, rev_b = (layout, other) if revision == "a" else (other, layout)
    width_a, height_a = rev_a["die"][2] - rev_a["die"][0], rev_a["die"][3] - rev_a["die"][1]
    height_b = rev_b["die"][3] - rev_b["die"][1]
    cut = height_a - height_b
    print("outline: a %.3f x %.3f um (%.3f:1), b %.3f um tall, cut %.3f um" % (width_a, height_a, width_a / height_a, height_b, cut))
    if abs(width_a / height_a - TOP_ASPECT) > 0.01 * TOP_ASPECT:
        fail("revision a is %.3f times as wide as tall, planned %.1f" % (width_a / height_a, TOP_ASPECT))
    if cut < 0.1 * height_a - 1e-6:
        fail("the cut of %.3f um is under a tenth of %.3f um" % (cut, height_a))
    for value, what in ((cut, "cut"), (height_a, "height of revision a"), (rev_b["die"][1], "bottom of revision b")):
        if abs(value / CUT_GRID_UM - round(value / CUT_GRID_UM)) > 1e-6:
            fail("%s %.3f um is off the %.2f um grid" % (what, value, CUT_GRID_UM))

    # partitions: two rows of four, pin edges to the spine, channels within limits
    partitions = {}
    for name, component in layout["components"].items():
        match = re.fullmatch(r"u_bank(\d)", plain(name))
        if match:
            partitions[int(match.group(1))] = (component, box(component, masters))
    if sorted(partitions) != list(range(8)):
        fail("partitions found: %s" % sorted(partitions))
        return
    south_top = max(partitions[bank][1][3] for bank in range(4))
    north_bottom = min(partitions[bank][1][1] for bank in range(4, 8))
    print("spine %.3f um" % (north_bottom - south_top))
    if not 0 < north_bottom - south_top <= MAX_CHANNEL_UM:
        fail("spine of %.3f um, planned at most %.1f" % (north_bottom - south_top, MAX_CHANNEL_UM))
    for bank, (component, macro) in partitions.items():
        facing = pin_side(masters[component["master"]], component["orient"])
        wanted = "north" if bank < 4 else "south"
        if facing != wanted:
            fail("u_bank%d is %s with its pins to the %s, not to the spine" % (bank, component["orient"], facing))
    for row in (range(4), range(4, 8)):
        for left, right in zip(list(row), list(row)[1:]):
            channel = partitions[right][1][0] - partitions[left][1][2]
            if not 0 < channel <= MAX_CHANNEL_UM:
                fail("channel of %.3f um between u_bank%d and u_bank%d" % (channel, left, right))
    print("partitions: rows of four, channels %s um" % ", ".join(
        "%.3f" % (partitions[b + 1][1][0] - partitions[b][1][2]) for b in (0, 1, 2)))

    # port edges, layers, the upper 90% of the side edges and the clock entry
    for name, pin in layout["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        port = re.sub(r"\[\d+\]$", "", plain(name))
        planned = [edge for edge, patterns in TOP_EDGES.items() if any(fnmatch.fnmatchcase(port, p) for p in patterns)]
        side = edge_of(pin, die)
        layer, x, y = pin["shapes"][0]
        if side not in planned:
            fail("pin %s on the %s edge, planned %s" % (plain(name), side, "/".join(planned) or "none"))
        if layer not in TOP_EDGE_LAYERS[side]:
            fail("pin %s on %s at the %s edge" % (plain(name), layer, side))
        if side in ("west", "east") and y < max(rev_b["die"][1], rev_a["die"][1] + 0.1 * height_a) - 1e-6:
            fail("pin %s lies below the upper 90%% of the side edge or below the cut" % plain(name))
    clock = layout["pins"]["core_clk"]["shapes"][0]
    if abs(clock[1] - (die[0] + die[2]) / 2) > 2.0 or edge_of(layout["pins"]["core_clk"], die) != "north":
        fail("core_clk at %.3f, %.3f is not at the centre of the north edge" % (clock[1], clock[2]))
    print("pins: %d signal pins on their planned edges, core_clk at x %.3f" %
          (sum(1 for pin in layout["pins"].values() if pin["use"] == "SIGNAL"), clock[1]))

    # the kept edges must match between the revisions, south pins move up in order
    moved = []
    for name, pin in rev_a["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        other_pin = rev_b["pins"].get(name)
        if other_pin is None:
            fail("pin %s is missing in revision b" % plain(name))
            continue
        if edge_of(pin, rev_a["die"]) == "south":
            if pin["shapes"][0][:2] != other_pin["shapes"][0][:2]:
                fail("south pin %s moves sideways" % plain(name))
        elif pin["shapes"][0] != other_pin["shapes"][0]:
            moved.append(plain(name))
    if moved:
        fail("%d pins of the kept edges differ between revisions, first %s" % (len(moved), moved[0]))
    print("revisions: kept edges compared, %d differences" % len(moved))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--revision", default="a")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before placement")
    parser.add_argument("--placed", required=True, help="DEF after placement and stitching")
    parser.add_argument("--other", help="placed DEF of the other revision (top only)")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    args = parser.parse_args()

    settings = read_settings(args.config, [
        "macro_halo_x", "macro_halo_y", "max_routing_layer", "store_tag_pattern", "store_data_pattern",
        "load_tag_pattern", "unscanned_pattern"])
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = read_lefs(sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
                        + glob.glob(os.path.join(platform, "fakeregfile_*.lef")) + args.lef)

    start = read_def(args.start)
    placed = read_def(args.placed)
    unknown = sorted({c["master"] for c in placed["components"].values()} - set(masters))
    if unknown:
        fail("no LEF for %s" % ", ".join(unknown))
    else:
        if args.level == "lsq_bank":
            check_start_utilization(start, masters)
            check_partition(placed, masters, settings)
        else:
            if not args.other:
                fail("the top is checked against both revisions: give --other")
            else:
                check_top(placed, read_def(args.other), masters, args.revision)
        check_keepouts(placed, masters, float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
        check_layers(placed, args.level, settings)
        report = []
        check_scan(placed, masters, args.level, settings, report)
        print("\n".join(report))

    for message in faults:
        print("FAIL %s" % message)
    print("floorplan check of %s: %s" % (args.level, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
