#!/usr/bin/env python3
"""Expands the names of every crossing entry and SDC exception of a level against its layout, and holds them off unused spare cells."""

import argparse
import glob
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import SPARE, CheckError, read_def  # noqa: E402
from count_cells import section  # noqa: E402

TIE = re.compile(r"^TIE(HI|LO)")
EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing")
OBJECT_OPTIONS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                  "-fall_through")
VARIABLE = re.compile(r"\$(\w+)")


def substitute(text, variables):
    def value(match):
        name = match.group(1)
        if name in variables:
            return variables[name]
        if name in os.environ:
            return os.environ[name]
        raise CheckError("no value for $%s in %s" % (name, text))
    return VARIABLE.sub(value, text)


def read_config(path, revision):
    """The configuration and its includes, in the order sign-off reads them, with [vars] and rev applied."""
    with open(path, "rb") as handle:
        main = tomllib.load(handle)
    variables = dict(main.get("vars", {}))
    variables["rev"] = revision
    includes = main.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    documents = []
    for include in includes:
        name = substitute(include, variables)
        if not os.path.exists(name):
            raise CheckError("%s: include %s does not exist" % (path, name))
        with open(name, "rb") as handle:
            documents.append((name, tomllib.load(handle)))
    documents.append((path, main))
    return documents, variables


def read_pins(paths):
    """{master: {pin: direction}} of the LEF files, supply pins left out."""
    masters, master, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = masters.setdefault(words[1], {})
            elif len(words) >= 2 and words[0] == "PIN" and master is not None:
                pin = words[1]
                master[pin] = "INPUT"
            elif len(words) >= 2 and words[0] == "DIRECTION" and pin is not None:
                master[pin] = words[1]
            elif len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND") and pin is not None:
                del master[pin]
                pin = None
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return masters


def tcl_words(text):
    """The words of one Tcl command, braces and brackets kept whole."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start, depth = index, 0
        while index < len(text) and (depth or not text[index].isspace()):
            character = text[index]
            if character == "\\":
                index += 1
            elif character in "{[":
                depth += 1
            elif character in "}]":
                depth -= 1
            index += 1
        if depth:
            raise CheckError("unbalanced braces in: %s" % text)
        words.append(text[start:index])
    return words


def sdc_commands(path):
    """(line, words) of every exception command of an SDC, continuation lines joined."""
    commands, pending, first = [], "", None
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        first = number if not pending else first
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        text, pending = pending + stripped, ""
        if text.split()[0] in EXCEPTIONS:
            commands.append((first, tcl_words(text)))
    return commands


def glob_regex(pattern, tcl):
    """A regular expression for a name pattern: Tcl's string match in the SDC, only * in sign-off's names."""
    out, index = [], 0
    while index < len(pattern):
        character = pattern[index]
        if character == "*":
            out.append(".*")
        elif tcl and character == "?":
            out.append(".")
        elif tcl and character == "\\" and index + 1 < len(pattern):
            index += 1
            out.append(re.escape(pattern[index]))
        elif tcl and character == "[":
            end = pattern.index("]", index)
            out.append("[" + pattern[index + 1:end].replace("\\", "\\\\") + "]")
            index = end
        else:
            out.append(re.escape(character))
        index += 1
    return re.compile("".join(out) + r"\Z")


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


class Layout:
    def __init__(self, path, masters):
        self.path = path
        sized = {master: (0.0, 0.0, "CORE", pins) for master, pins in masters.items()}
        units, self.components, self.nets, _ = read_def(path, sized)
        self.masters = masters
        lines = open(path).read().splitlines()
        self.ports = {}
        for number, entry in section(lines, "PINS", path):
            match = re.match(r"- (\S+) \+ NET (\S+)", re.sub(r"\s+", " ", entry))
            if not match:
                raise CheckError("%s line %d: unparsed pin: %s" % (path, number, entry[:80]))
            self.ports[match.group(1).replace("\\", "")] = match.group(2).replace("\\", "")
        self.tie_nets = set()
        for net, pins in self.nets.items():
            if any(instance in self.components and TIE.match(self.components[instance][0]) for instance, _ in pins):
                self.tie_nets.add(net)
        self.inputs = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance == "PIN" or instance not in self.components:
                    continue
                if self.direction(instance, pin) == "INPUT":
                    self.inputs.setdefault(instance, {})[pin] = net

    def direction(self, instance, pin):
        master = self.components[instance][0]
        pins = self.masters[master]
        if pin not in pins:
            raise CheckError("%s: %s has no pin %s" % (self.path, master, pin))
        return pins[pin]

    def unused_spare(self, instance):
        """True of a spare cell whose inputs, the clock among them, all sit on tie nets."""
        if not SPARE.match(instance):
            return False
        master = self.components[instance][0]
        inputs = [pin for pin, direction in self.masters[master].items() if direction == "INPUT"]
        connected = self.inputs.get(instance, {})
        return all(connected.get(pin) in self.tie_nets or pin not in connected for pin in inputs)

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                return "port " + pin
            if instance in self.components and self.direction(instance, pin) == "OUTPUT":
                return instance
        return None


def expand_crossing(layout, pattern):
    """Instances and ports that a name of a [[crossing]] entry takes: an instance or register, a register's output net or a port, a bus by its name."""
    regex = glob_regex(pattern, tcl=False)
    found = set()
    for name in layout.components:
        # sign-off names a register without synthesis's cell suffix ($_DFFE_PP_), and a bus of them by its base
        register = re.sub(r"\$.*$", "", name)
        if regex.match(name) or regex.match(register) or regex.match(bus_base(register)):
            found.add(name)
    for name in layout.ports:
        if regex.match(name) or regex.match(bus_base(name)):
            found.add("port " + name)
    for name in layout.nets:
        if regex.match(name) or regex.match(bus_base(name)):
            driver = layout.driver(name)
            if driver:
                found.add(driver)
    return found


def expand_object(layout, clocks, word, where):
    """Objects that one -from, -to or -through argument of an SDC exception names."""
    if not (word.startswith("[") and word.endswith("]")):
        raise CheckError("%s: %s is not a get_ command, so it cannot be expanded" % (where, word))
    words = tcl_words(word[1:-1])
    command, patterns = words[0], []
    for option in words[1:]:
        if option.startswith("-"):
            raise CheckError("%s: %s %s is not expanded by this check" % (where, command, option))
        option = option[1:-1] if option.startswith("{") else option
        patterns += option.split()
    if not patterns or any("$" in pattern or "[" in pattern.replace("\\[", "") for pattern in patterns):
        raise CheckError("%s: %s holds a variable or a command" % (where, word))
    results = []
    for pattern in patterns:
        regex = glob_regex(pattern, tcl=True)
        if command == "get_clocks":
            found = {"clock " + name for name in clocks if regex.match(name)}
        elif command == "get_ports":
            found = {"port " + name for name in layout.ports if regex.match(name) or regex.match(bus_base(name))}
        elif command == "get_cells":
            found = {name for name in layout.components if regex.match(name)}
        elif command == "get_pins":
            found = set()
            for name in layout.components:
                for pin in layout.masters[layout.components[name][0]]:
                    if regex.match(name + "/" + pin):
                        found.add(name + "/" + pin)
        else:
            raise CheckError("%s: %s is not expanded by this check" % (where, command))
        results.append((command + " " + pattern, found))
    return results


def sdc_clocks(path):
    clocks = set()
    for line in open(path):
        match = re.match(r"\s*create(?:_generated)?_clock\b.*-name\s+(\S+)", line)
        if match:
            clocks.add(match.group(1))
    return clocks


def instance_of(name):
    return name.rsplit("/", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="signoff/lsq_top.toml")
    parser.add_argument("--revision", default="a")
    parser.add_argument("--def", dest="layout", help="layout to expand against, else the configuration's files.def")
    parser.add_argument("--sdc", action="append", help="else every SDC of the configuration's modes")
    parser.add_argument("--list", type=int, default=8, help="instances listed of each entry, the rest counted")
    args = parser.parse_args()
    label = "%s, revision %s" % (args.config, args.revision)
    problems = []
    try:
        documents, variables = read_config(args.config, args.revision)
        merged_files, sdcs, macro_lefs, crossings = {}, [], [], []
        for path, document in documents:
            merged_files.update(document.get("files", {}))
            for mode in document.get("mode", []):
                sdcs += [substitute(sdc, variables) for sdc in mode.get("sdc", [])]
            macro_lefs += [substitute(macro["lef"], variables) for macro in document.get("macro", []) if "lef" in macro]
            crossings += [(path, entry) for entry in document.get("crossing", [])]
        layout_path = args.layout or substitute(merged_files.get("def", ""), variables)
        sdcs = args.sdc or list(dict.fromkeys(sdcs))
        for path in [layout_path, *sdcs, *macro_lefs]:
            if not path or not os.path.exists(path):
                raise CheckError("%s does not exist" % (path or "files.def"))
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
        lefs += sorted(glob.glob(os.path.join(platform, "lef", "fakeregfile_*.lef"))) + macro_lefs
        layout = Layout(layout_path, read_pins(lefs))
        print("%s: %s, %d cells, %d ports, %d spare cells, %d of them unused" % (
            label, layout_path, len(layout.components), len(layout.ports),
            sum(1 for name in layout.components if SPARE.match(name)),
            sum(1 for name in layout.components if layout.unused_spare(name))))

        entries = []
        for path, crossing in crossings:
            name = "%s/%s" % (crossing.get("scheme", "?"), crossing.get("from", ["?"])[0])
            for side in ("from", "to"):
                for pattern in crossing.get(side, []):
                    entries.append(("crossing %s (%s) %s" % (name, path, side), pattern, expand_crossing(layout, pattern)))
        for sdc in sdcs:
            clocks = sdc_clocks(sdc)
            for line, words in sdc_commands(sdc):
                where = "%s:%d" % (sdc, line)
                for index, word in enumerate(words):
                    if word in OBJECT_OPTIONS or (words[0] == "set_case_analysis" and index == 2) or \
                            (words[0] == "set_disable_timing" and index == len(words) - 1):
                        objects = words[index + 1] if word in OBJECT_OPTIONS else word
                        option = word if word in OBJECT_OPTIONS else "object"
                        for pattern, found in expand_object(layout, clocks, objects, where):
                            entries.append(("%s %s %s" % (where, words[0], option), pattern, found))
    except (CheckError, ValueError, OSError, tomllib.TOMLDecodeError, KeyError) as error:
        print("FAIL exceptions of %s: %s" % (label, error))
        sys.exit(1)

    for entry, pattern, found in entries:
        spares = sorted(name for name in found if not name.startswith(("port ", "clock "))
                        and layout.unused_spare(instance_of(name)))
        shown = sorted(found)
        more = " and %d more" % (len(shown) - args.list) if len(shown) > args.list else ""
        print("%s: %s takes %d: %s%s" % (entry, pattern, len(found), ", ".join(shown[:args.list]) or "nothing", more))
        if not found:
            problems.append("%s: %s matches nothing in the layout" % (entry, pattern))
        if spares:
            problems.append("%s: %s takes %d unused spare cells (%s%s)" % (
                entry, pattern, len(spares), ", ".join(spares[:4]), ", ..." if len(spares) > 4 else ""))
    for problem in problems:
        print("FAIL exceptions of %s: %s" % (label, problem))
    if problems:
        sys.exit(1)
    print("PASS exceptions of %s: %d names expanded, none matches nothing or an unused spare cell" % (label, len(entries)))


if __name__ == "__main__":
    main()
