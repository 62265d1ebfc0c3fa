#!/usr/bin/env python3
"""Times the hand-off Liberty model with the port budgets and holds each port group's worst slack to sign-off's."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
# group, ports, direction
GROUPS = (
    ("ldi", "ldi*", "input"), ("sti", "sti*", "input"), ("rob", "rob_*", "input"),
    ("ldv", "ldv*", "output"), ("stv", "stv*", "output"), ("fwd", "fwd*", "output"), ("viol", "viol*", "output"),
    ("apb_in", "apb_p*", "input"), ("apb_out", "apb_p*", "output"),
)
TOLERANCE_PS = 10.0
SAME_PS = 0.5
THREADS = 4
TIMEOUT_S = 600
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
CLOCKS = {"core_clk": "CORE", "apb_clk": "APB"}
DRIVER_LIB = "asap7sc7p5t_INVBUF_RVT_%s_nldm_220122.lib.gz"
SIDES = {"max": "setup", "min": "hold"}


class Unparsed(Exception):
    pass


def read_liberty(path):
    """Ports of the first cell, [(name, direction, msb, lsb)], and {clock pin: {timing type: rise table}}."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    statement = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);'
                           r'|(\w+)\s*\(([^;{}]*)\)\s*;')
    stack, types, templates, ports, trees = [], {}, {}, [], {}
    cell = None
    for match in statement.finditer(text):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2), "attributes": {}, "children": []})
            continue
        if match.group(3):
            if not stack:
                raise Unparsed("%s: unbalanced braces" % path)
            group = stack.pop()
            path_kinds = [entry["kind"] for entry in stack]
            attributes = group["attributes"]
            if group["kind"] == "type" and path_kinds == ["library"]:
                types[group["name"]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            elif group["kind"] == "lu_table_template" and path_kinds == ["library"]:
                templates[group["name"]] = attributes.get("index_1")
            elif group["kind"] == "cell" and path_kinds == ["library"] and cell is None:
                cell = group["name"]
            elif group["kind"] == "bus" and path_kinds == ["library", "cell"]:
                if attributes.get("bus_type") not in types:
                    raise Unparsed("%s: bus %s has no known type" % (path, group["name"]))
                ports.append((group["name"], attributes.get("direction"), *types[attributes["bus_type"]]))
            elif group["kind"] == "pin" and path_kinds == ["library", "cell"]:
                ports.append((group["name"], attributes.get("direction"), None, None))
            elif group["kind"] == "cell_rise" and path_kinds == ["library", "cell", "pin", "timing"]:
                stack[-1]["children"].append(group)
            elif group["kind"] == "timing" and path_kinds == ["library", "cell", "pin"]:
                kind = attributes.get("timing_type", "")
                for table in group["children"]:
                    trees.setdefault(stack[-1]["name"], {})[kind] = (table["name"], table["attributes"])
            continue
        if not stack:
            continue
        if match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7).strip()
    if stack or cell is None:
        raise Unparsed("%s: no complete cell" % path)

    def at_zero(entry):
        template, attributes = entry
        values = [float(v) for v in attributes.get("values", "").replace('"', "").split(",") if v.strip()]
        index = attributes.get("index_1") or templates.get(template)
        if template == "scalar" and len(values) == 1:
            return values[0]
        steps = [float(v) for v in (index or "").replace('"', "").split(",") if v.strip()]
        if len(steps) < 2 or len(steps) != len(values):
            raise Unparsed("%s: clock tree table %s does not match its index" % (path, template))
        # the propagated clock reaches the pin with no slew
        slope = (values[1] - values[0]) / (steps[1] - steps[0])
        return values[0] - slope * steps[0]

    insertion = {}
    for clock, tables in trees.items():
        if "min_clock_tree_path" in tables and "max_clock_tree_path" in tables:
            early, late = at_zero(tables["min_clock_tree_path"]), at_zero(tables["max_clock_tree_path"])
            insertion[clock] = (early, late)
    return cell, ports, insertion


def wrapper(cell, ports, path):
    names = [name for name, _, _, _ in ports]
    lines = ["module model_top (%s);" % ", ".join(names)]
    for name, direction, msb, lsb in ports:
        if direction not in ("input", "output"):
            raise Unparsed("port %s of %s has direction %s" % (name, cell, direction))
        lines.append("  %s %s%s;" % (direction, "" if msb is None else "[%d:%d] " % (msb, lsb), name))
    lines.append("  %s u_block (%s);" % (cell, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_sta(script, environment, log):
    with open(log, "w") as handle:
        subprocess.run(["sta", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, script)],
                       env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    return open(log).read()


def digest(path):
    return hashlib.sha256(open(path, "rb").read()).hexdigest()


def signoff_libraries(path):
    """The Liberty files that sign-off's timing session read, in its order."""
    match = re.search(r'^set ::so::libs \[list ((?:"[^"]+" ?)+)\]$', open(path).read(), re.M)
    if not match:
        raise Unparsed("%s: no Liberty list" % path)
    return re.findall(r'"([^"]+)"', match.group(1))


def reference_pins(path):
    """{clock: register clock pin} that sign-off counts the port budgets from."""
    delay = re.compile(r"set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\w+)\}\] .*"
                       r"-reference_pin \[get_pins \{([^{}]+)\}\] \[get_ports \{[^{}]+\}\]$")
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if "-reference_pin" not in line:
                continue
            match = delay.match(line.strip())
            if not match:
                raise Unparsed("%s line %d: %s" % (path, number, line.strip()))
            pins.setdefault(match.group(1), set()).add(match.group(2))
    for clock in CLOCKS:
        if len(pins.get(clock, ())) != 1:
            raise Unparsed("%s: %s has %d reference pins, not one" % (path, clock, len(pins.get(clock, ()))))
    return {clock: pins[clock].pop() for clock in CLOCKS}


def reference_arrivals(signoff, code, constraints, recorded, log):
    """{clock: (pin, early, late)} in ps at sign-off's reference registers, timed on sign-off's files."""
    session = os.path.join(signoff, "timing", "func", code)
    pins = reference_pins(os.path.join(session, "effective.sdc"))
    libraries = signoff_libraries(os.path.join(session, "sta.tcl"))
    netlist = os.path.join(signoff, "layout", "final.v")
    spef = os.path.join(signoff, "parasitics", "%s.spef" % code)
    for path in libraries + [netlist, spef, constraints]:
        if not os.path.isfile(path):
            raise Unparsed("%s is missing" % path)
    # A library that sign-off recorded, such as the partition's model, must be
    # the one it read, because the reference registers' clock tree loads it.
    for path in libraries:
        name = os.path.relpath(path)
        if name in recorded and recorded[name] != digest(path):
            raise Unparsed("%s has changed since sign-off read it" % path)
    environment = {"REFERENCE_LIBS": "\n".join(libraries), "REFERENCE_NETLIST": netlist, "REFERENCE_SPEF": spef,
                   "REFERENCE_SDC": constraints, "SIGNOFF_MODE": "func",
                   "MODEL_GROUPS": " ".join(" ".join(group) for group in GROUPS)}
    for clock, prefix in CLOCKS.items():
        environment["%s_REFERENCE" % prefix] = pins[clock]
    text = run_sta("reference_arrival.tcl", environment, log)
    if not re.search(r"^reference arrival done$", text, re.M) or not re.search(r"^units ps$", text, re.M):
        raise Unparsed("the timer stopped or did not work in ps, see %s" % log)
    reports = dict(re.findall(r"^reference (\w+)\n(.*?)(?=^reference )", text, re.M | re.S))
    arrivals = {}
    for clock in CLOCKS:
        match = re.search(r"^\(%s \^\) r (-?\d+\.\d+):(-?\d+\.\d+) " % clock, reports.get(clock, ""), re.M)
        if not match:
            raise Unparsed("no rising arrival of %s at %s, see %s" % (clock, pins[clock], log))
        arrivals[clock] = (pins[clock], float(match.group(1)), float(match.group(2)))
    block, ends = {}, {}
    for name, delay, value, end in re.findall(r"^block (\S+) (max|min) (\S+) (\S+)$", text, re.M):
        block[(name, SIDES[delay])] = None if value == "none" else float(value)
        ends[(name, SIDES[delay])] = end.replace("\\", "")
    if len(block) != 2 * len(GROUPS):
        raise Unparsed("%d of %d group figures of the block, see %s" % (len(block), 2 * len(GROUPS), log))
    return arrivals, block, ends


def time_model(lib, corner, arrivals, netlist, budgets, log):
    environment = {"MODEL_LIB": lib, "MODEL_NETLIST": netlist, "MODEL_TOP": "model_top", "MODEL_BUDGETS": budgets,
                   "DRIVER_LIB": os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                                              DRIVER_LIB % CORNERS[corner]),
                   "MODEL_GROUPS": " ".join(" ".join(group) for group in GROUPS)}
    for clock, prefix in CLOCKS.items():
        _, early, late = arrivals[clock]
        environment["%s_EARLY" % prefix] = "%.3f" % early
        environment["%s_LATE" % prefix] = "%.3f" % late
    text = run_sta("model_timing.tcl", environment, log)
    if not re.search(r"^model timing done$", text, re.M) or not re.search(r"^units ps$", text, re.M):
        raise Unparsed("the timer stopped or did not work in ps, see %s" % log)
    figures = {}
    for name, delay, value in re.findall(r"^group (\S+) (max|min) (\S+)$", text, re.M):
        figures[(name, SIDES[delay])] = None if value == "none" else float(value)
    return figures


def signoff_figures(path):
    """{(group, setup|hold): worst slack in ps} from sign-off's slack of every endpoint, and
    {(endpoint, setup|hold): (slack in ps, start)} as sign-off lists them."""
    worst, endpoints = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in SIDES:
                raise Unparsed("%s line %d: %s" % (path, number, line.strip()))
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise Unparsed("%s line %d: %s" % (path, number, line.strip()))
            kind, end, start = fields[2], fields[5], fields[6]
            endpoints[(end, SIDES[fields[1]])] = (slack, start)
            if kind in ("setup", "hold"):
                port, direction = start, "input"
            elif kind in ("output setup", "output hold"):
                port, direction = end, "output"
            else:
                continue
            if "/" in port:
                continue
            for name, pattern, group_direction in GROUPS:
                if group_direction == direction and re.fullmatch(pattern.replace("*", ".*"), port):
                    key = (name, SIDES[fields[1]])
                    worst[key] = min(worst.get(key, slack), slack)
    return worst, endpoints


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views, lsq_top_CORNER.lib")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the top's run")
    parser.add_argument("--constraints", required=True, help="the top's constraints, which sign-off read")
    parser.add_argument("--final-def", help="the final DEF that the sign-off run must have read")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--budgets", default=os.path.join(SCRIPTS, "model_budgets.sdc"),
                        help="the port budgets on the model, which must be the constraints' figures")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    faults, compared, recorded = [], 0, {}
    if args.final_def:
        try:
            report = json.load(open(os.path.join(args.signoff, "report.json")))
            recorded = report["inputs"]
            layout = digest(args.final_def)
        except (OSError, ValueError, KeyError) as error:
            print("FAIL model timing: %s" % error)
            return 1
        if recorded.get(os.path.normpath(args.final_def)) != layout:
            print("FAIL model timing: sign-off's run in %s did not read %s as it is now" % (args.signoff, args.final_def))
            return 1
        print("sign-off run %s (%s) read %s as it is now" % (args.signoff, report.get("verdict"), args.final_def))

    for corner in args.corners.split():
        code = CORNERS[corner]
        lib = os.path.join(args.views, "lsq_top_%s.lib" % corner)
        try:
            cell, ports, insertion = read_liberty(lib)
            for clock in CLOCKS:
                if clock not in insertion:
                    raise Unparsed("%s: %s has no minimum and maximum clock tree path" % (lib, clock))
            arrivals, block, ends = reference_arrivals(args.signoff, code, args.constraints, recorded,
                                                       os.path.join(args.out, "reference_%s.log" % corner))
            netlist = os.path.join(args.out, "model_%s.v" % corner)
            wrapper(cell, ports, netlist)
            model = time_model(lib, corner, arrivals, netlist, os.path.abspath(args.budgets),
                               os.path.join(args.out, "%s.log" % corner))
            listed, endpoints = signoff_figures(os.path.join(args.signoff, "timing", "func", code, "sta.tsv"))
        except (OSError, KeyError, Unparsed, subprocess.TimeoutExpired) as error:
            print("FAIL model timing: %s: %s" % (code, error))
            faults.append(error)
            continue
        for clock in CLOCKS:
            pin, early, late = arrivals[clock]
            print("%s: %s at sign-off's reference %s %.1f to %.1f ps, model's tree paths %.1f to %.1f ps"
                  % (code, clock, pin, early, late, *insertion[clock]))
        # the block's figures, timed on sign-off's files, must equal every figure that sign-off lists
        # A group's worst path may end where sign-off lists a worse path from another start, and
        # its figure is then lower than the listed one. Sign-off's row of that endpoint shows it.
        for key, theirs in sorted(listed.items()):
            timed = block.get(key)
            other = endpoints.get((ends.get(key), key[1]))
            if (timed is not None and timed < theirs - SAME_PS and other is not None
                    and other[0] <= timed + SAME_PS):
                print("PASS %s %s %s: sign-off lists %+.1f ps, the group's worst path (%+.1f ps) ends at %s, "
                      "where sign-off lists %+.1f ps from %s" % (key[0], key[1], code, theirs, timed, ends[key],
                                                                other[0], other[1]))
                continue
            if timed is None or abs(timed - theirs) > SAME_PS:
                line = "%s %s %s: sign-off lists %+.1f ps, timed again %s" % (
                    key[0], key[1], code, theirs, "nothing" if timed is None else "%+.1f ps" % timed)
                print("FAIL %s" % line)
                faults.append(line)
        for name, _, _ in GROUPS:
            for side in ("setup", "hold"):
                ours, theirs = model.get((name, side)), block.get((name, side))
                if ours is None or theirs is None:
                    line = "%s %s %s: no path %s" % (name, side, code,
                                                   "in the model" if ours is None else "in the block")
                    print("FAIL %s" % line)
                    faults.append(line)
                    continue
                compared += 1
                gap = ours - theirs
                verdict = "PASS" if abs(gap) <= TOLERANCE_PS else "FAIL"
                line = "%s %s %s: model %+.1f ps, sign-off %+.1f ps, %+.1f ps apart" % (name, side, code, ours, theirs, gap)
                print("%s %s" % (verdict, line))
                if verdict == "FAIL":
                    faults.append(line)

    if faults:
        print("FAIL model timing: %d faults, %d figures compared with a tolerance of %.0f ps" % (len(faults), compared, TOLERANCE_PS))
        return 1
    print("PASS model timing: %d figures within %.0f ps of sign-off" % (compared, TOLERANCE_PS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
