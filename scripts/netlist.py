"""Reads structural Verilog netlists and LEF pin directions, one bit a net."""

import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text, path):
        self.stream = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError("%s: expected %r, found %r at token %d" % (self.path, expected, token, self.position))
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError("%s: expected a number, found %r" % (self.path, token))
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first; a constant bit is '0', '1', 'x' or 'z'."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        constant = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
        if constant:
            width = int(constant.group(1) or 32)
            base = {"b": 2, "o": 8, "h": 16, "d": 10}[constant.group(2).lower()]
            digits = constant.group(3).replace("_", "").lower()
            if base == 2:
                text = digits
            elif re.fullmatch(r"[0-9a-f]+", digits):
                text = bin(int(digits, base))[2:]
            else:
                raise NetlistError("%s: constant %s is not read" % (self.path, token))
            return list(text.rjust(width, "0")[-width:])
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (token, high)]
        return module.bits(token)

    def declaration(self, module, kind):
        size = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if size:
                module.ranges[name] = size
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d" % (self.path, len(left), len(right)))
                module.aliases += list(zip(left, right))
            else:
                instance = Instance(self.take(), token)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance.name in module.instances:
                    raise NetlistError("%s: instance %s twice" % (self.path, instance.name))
                module.instances[instance.name] = instance


def read_netlist(path):
    """{module name: Module} of a structural netlist."""
    if not os.path.isfile(path):
        raise NetlistError("no netlist %s" % path)
    parser = Parser(open(path).read(), path)
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError("%s holds no module" % path)
    return modules


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        sorted(glob.glob(os.path.join(platform, "fakeregfile_*.lef")))


def read_directions(paths):
    """{master: {pin: INPUT, OUTPUT or INOUT}} from LEF files."""
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("no LEF %s" % path)
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            pins = directions.setdefault(macro.group(1), {})
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                found = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = found.group(1) if found else "INPUT"
    return directions


class Connectivity:
    """Loads and drivers of every net of one module, with assigned nets joined."""

    def __init__(self, module, directions):
        self.module = module
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.net = find
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for instance in module.instances.values():
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError("no pin directions for %s (%s)" % (instance.master, instance.name))
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError("%s has no pin %s (%s)" % (instance.master, pin, instance.name))
                for index, bit in enumerate(bits):
                    place = (instance.name, pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - index))
                    if bit in "01xz":
                        continue
                    net = find(bit)
                    self.pin_net[place] = net
                    if direction == "OUTPUT":
                        self.drivers.setdefault(net, []).append(place)
                    else:
                        self.loads.setdefault(net, []).append(place)
        self.port_of = {}
        for bit in module.port_bits("output") + module.port_bits("input"):
            self.port_of.setdefault(find(bit), []).append(bit)


def module_directions(modules):
    """Pin directions of netlist modules, to stand beside the LEF's."""
    found = {}
    for module in modules.values():
        found[module.name] = {port: {"input": "INPUT", "output": "OUTPUT"}.get(direction, "INOUT")
                              for port, direction in module.directions.items() if port in module.ports}
    return found
