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
THREADS = 4
TIMEOUT_S = 600
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "model_timing.tcl")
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


def time_model(lib, corner, insertion, netlist, log):
    environment = dict(os.environ, MODEL_LIB=lib, MODEL_NETLIST=netlist, MODEL_TOP="model_top",
                       DRIVER_LIB=os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM",
                                               DRIVER_LIB % CORNERS[corner]),
                       CORE_INSERTION="%.3f" % insertion["core_clk"], APB_INSERTION="%.3f" % insertion["apb_clk"],
                       MODEL_GROUPS=" ".join(" ".join(group) for group in GROUPS))
    with open(log, "w") as handle:
        subprocess.run(["sta", "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", SCRIPT],
                       env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    text = open(log).read()
    if not re.search(r"^model timing done$", text, re.M) or not re.search(r"^units ps$", text, re.M):
        raise Unparsed("the timer stopped or did not work in ps, see %s" % log)
    figures = {}
    for name, delay, value in re.findall(r"^group (\S+) (max|min) (\S+)$", text, re.M):
        figures[(name, SIDES[delay])] = None if value == "none" else float(value)
    return figures


def signoff_figures(path):
    """{(group, setup|hold): worst slack in ps} from sign-off's slack of every endpoint."""
    worst = {}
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
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views, lsq_top_CORNER.lib")
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the top's run")
    parser.add_argument("--final-def", help="the final DEF that the sign-off run must have read")
    parser.add_argument("--corners", default="slow typical fast")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    faults, compared = [], 0
    if args.final_def:
        try:
            report = json.load(open(os.path.join(args.signoff, "report.json")))
            digest = hashlib.sha256(open(args.final_def, "rb").read()).hexdigest()
            run_digest = report["inputs"].get(os.path.normpath(args.final_def))
        except (OSError, ValueError, KeyError) as error:
            print("FAIL model timing: %s" % error)
            return 1
        if run_digest != digest:
            print("FAIL model timing: sign-off's run in %s did not read %s as it is now" % (args.signoff, args.final_def))
            return 1
        print("sign-off run %s (%s) read %s as it is now" % (args.signoff, report.get("verdict"), args.final_def))

    for corner in args.corners.split():
        code = CORNERS[corner]
        lib = os.path.join(args.views, "lsq_top_%s.lib" % corner)
        try:
            cell, ports, insertion = read_liberty(lib)
            for clock in ("core_clk", "apb_clk"):
                if clock not in insertion:
                    raise Unparsed("%s: %s has no minimum and maximum clock tree path" % (lib, clock))
            mean = {clock: (early + late) / 2 for clock, (early, late) in insertion.items()}
            netlist = os.path.join(args.out, "model_%s.v" % corner)
            wrapper(cell, ports, netlist)
            model = time_model(lib, corner, mean, netlist, os.path.join(args.out, "%s.log" % corner))
            block = signoff_figures(os.path.join(args.signoff, "timing", "func", code, "sta.tsv"))
        except (OSError, KeyError, Unparsed, subprocess.TimeoutExpired) as error:
            print("FAIL model timing: %s: %s" % (code, error))
            faults.append(error)
            continue
        print("%s: insertion delay of the model, core_clk %.1f ps (%.1f to %.1f), apb_clk %.1f ps (%.1f to %.1f)"
              % (code, mean["core_clk"], *insertion["core_clk"], mean["apb_clk"], *insertion["apb_clk"]))
        for name, _, _ in GROUPS:
            for side in ("setup", "hold"):
                ours, theirs = model.get((name, side)), block.get((name, side))
                if ours is None or theirs is None:
                    line = "%s %s %s: no path %s" % (name, side, code,
                                                   "in the model" if ours is None else "in sign-off's timing")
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
