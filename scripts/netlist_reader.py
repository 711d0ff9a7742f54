# ============================================================================
# netlist_reader.py : structural Verilog netlists as connected bits
# ============================================================================
"""Read gate-level Verilog (one or more files, several modules) into modules
whose instances connect single-bit nets. Escaped names lose their backslash,
so a bit reads as `name[3]` whether it was written as a bit of a bus or as an
escaped scalar. Constants read as `<0>`, `<1>`, `<x>` and `<z>`.
"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#~'])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor", "reg", "logic")


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        return [name]


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
def tokens(text):
    result = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError("unreadable text near %r" % text[position:position + 40])
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "constant":
            value = value.replace(" ", "")
        result.append((kind, value))
    if position != len(text):
        raise NetlistError("unreadable text near %r" % text[position:position + 40])
    return result


def constant_bits(text):
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        if not digits.isdigit():
            return ["<x>"] * width
        binary = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        binary = ""
        for digit in digits:
            if digit in "xz?":
                binary += (digit if digit != "?" else "z") * per_digit
            else:
                binary += bin(int(digit, 16))[2:].zfill(per_digit)
    binary = binary[-width:].rjust(width, binary[0] if binary[0] in "xz" else "0")
    return ["<%s>" % digit for digit in binary]


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------
class Parser:
    def __init__(self, items, source):
        self.items = items
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError("%s: text ends early" % self.source)
        if expected is not None and item[1] != expected:
            raise NetlistError("%s: expected %r, found %r" % (self.source, expected, item[1]))
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] != "[":
                return module.bits(value)
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        raise NetlistError("%s: unexpected %r in an expression" % (self.source, value))

    def declaration(self, module, keyword):
        bounds = None
        while self.peek()[1] in NET_KINDS or self.peek()[1] in ("signed", "unsigned"):
            self.take()
        if self.peek()[1] == "[":
            bounds = self.range_()
        while True:
            name = self.take()[1]
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if bounds is not None:
                module.ranges[name] = bounds
            if self.peek()[1] == "=":
                self.take("=")
                module.assigns.append((module.bits(name), self.expression(module)))
            if self.take()[1] == ";":
                break

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            self.skip_parentheses()
        name = self.take()[1]
        if self.peek()[1] == "[":
            raise NetlistError("%s: instance arrays are not read (%s)" % (self.source, name))
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError("%s: %s %s connects by position" % (self.source, cell, name))
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, pins))

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise NetlistError("%s: parameters of module %s are not read" % (self.source, module.name))
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if value in DIRECTIONS or value in NET_KINDS or value == "[":
                    raise NetlistError("%s: module %s declares ports in its header" % (self.source, module.name))
                if kind == "name":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in NET_KINDS:
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                while True:
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    if len(target) != len(source):
                        source = (["<0>"] * len(target) + source)[-len(target):]
                    module.assigns.append((target, source))
                    if self.take()[1] == ";":
                        break
            elif value in ("specify", "initial", "always", "function", "task", "parameter", "localparam"):
                raise NetlistError("%s: module %s is not structural (%s)" % (self.source, module.name, value))
            elif kind == "name":
                self.take()
                self.instance(module, value)
            else:
                raise NetlistError("%s: unexpected %r in module %s" % (self.source, value, module.name))

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                result[module.name] = module
            else:
                raise NetlistError("%s: unexpected %r outside a module" % (self.source, self.peek()[1]))
        return result


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for name, module in Parser(tokens(text), path).modules().items():
            if name in modules and (modules[name].instances or modules[name].assigns):
                if module.instances or module.assigns:
                    raise NetlistError("module %s is defined twice (again in %s)" % (name, path))
                continue
            modules[name] = module
    return modules
