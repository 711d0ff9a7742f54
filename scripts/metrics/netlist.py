# ============================================================================
# netlist.py : structural Verilog netlists read into flat bits
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

SKIPPED = ("wire", "tri", "reg", "supply0", "supply1")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: can't read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    return found


class Stream:
    def __init__(self, items, path):
        self.items = items
        self.index = 0
        self.path = path

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError(f"{self.path}: file ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name, found {value!r}")
        return value


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def range_of(stream):
    stream.take("[")
    high = int(stream.take()[1])
    low = high
    if stream.peek() == ":":
        stream.take(":")
        low = int(stream.take()[1])
    stream.take("]")
    return high, low


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        if any(ch in "xXzZ" for ch in digits):
            raise NetlistError(f"constant {text} not read")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"<{ch.lower()}>" for ch in digits]


def expression(stream, module):
    """Bits of a connection or an assignment, most significant first."""
    kind, value = stream.take()
    if value == "{":
        bits = []
        while True:
            bits += expression(stream, module)
            if stream.peek() == ",":
                stream.take(",")
                continue
            stream.take("}")
            return bits
    if kind == "constant":
        return constant_bits(value)
    if kind != "name":
        raise NetlistError(f"{stream.path}: can't read connection {value!r}")
    if stream.peek() == "[":
        high, low = range_of(stream)
        step = -1 if high >= low else 1
        return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
    return module.bits(value)


def declaration(stream, module, direction):
    width = range_of(stream) if stream.peek() == "[" else None
    while True:
        name = stream.name()
        if direction:
            module.directions[name] = direction
        if width:
            module.widths[name] = width
        if stream.peek() == ",":
            stream.take(",")
            continue
        stream.take(";")
        return


def instance(stream, module, master):
    if stream.peek() == "#":
        raise NetlistError(f"{stream.path}: parameters of {master} not read")
    name = stream.name()
    stream.take("(")
    pins = {}
    while stream.peek() != ")":
        stream.take(".")
        pin = stream.name()
        stream.take("(")
        pins[pin] = [] if stream.peek() == ")" else expression(stream, module)
        stream.take(")")
        if stream.peek() == ",":
            stream.take(",")
    stream.take(")")
    stream.take(";")
    module.instances.append(Instance(master, name, pins))


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            stream = Stream(tokens(handle.read(), path), path)
        while stream.peek() is not None:
            stream.take("module")
            module = Module(stream.name())
            if stream.peek() == "(":
                stream.take("(")
                while stream.peek() != ")":
                    module.ports.append(stream.name())
                    if stream.peek() == ",":
                        stream.take(",")
                stream.take(")")
            stream.take(";")
            while stream.peek() != "endmodule":
                word = stream.name()
                if word in ("input", "output", "inout"):
                    declaration(stream, module, word)
                elif word in SKIPPED:
                    declaration(stream, module, None)
                elif word == "assign":
                    left = expression(stream, module)
                    stream.take("=")
                    right = expression(stream, module)
                    stream.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assignment of unequal widths in {module.name}")
                    module.assigns += zip(left, right)
                else:
                    instance(stream, module, word)
            stream.take("endmodule")
            modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Flat view
# ----------------------------------------------------------------------------
class Flat:
    """Leaf instances of a hierarchy, with nets joined across module ports
    and assignments. Leaf names are paths joined by '/'."""

    def __init__(self, modules, top):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.expand(modules, self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def expand(self, modules, module, prefix, outside):
        def local(bit):
            if bit.startswith("<"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for inst in module.instances:
            path = prefix + inst.name
            child = modules.get(inst.master)
            if child is None:
                pins = {pin: [local(bit) for bit in bits] for pin, bits in inst.pins.items()}
                self.leaves.append(Instance(inst.master, path, pins))
                continue
            binding = {}
            for pin, bits in inst.pins.items():
                inner = child.bits(pin)
                if len(inner) != len(bits):
                    raise NetlistError(f"{path}: pin {pin} has {len(bits)} bits, "
                                       f"{child.name} declares {len(inner)}")
                for inner_bit, bit in zip(inner, bits):
                    binding[inner_bit] = local(bit)
            self.expand(modules, child, path + "/", binding)

    def net(self, leaf, pin):
        bits = leaf.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.find(bits[0])
