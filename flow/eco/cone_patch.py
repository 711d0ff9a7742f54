#!/usr/bin/env python3
# ============================================================================
# cone_patch.py : changed register cones between two synthesis netlists
# ============================================================================
"""Find the endpoints whose logic differs between two netlists of one
design, and write the new netlist's cones of those endpoints as a patch for
the routed database.

Endpoints are the data inputs of registers, latches, clock gates and macros,
and the output ports. Leaves are their outputs and the input ports, matched
by instance name (without the register's type suffix) and pin. Each
endpoint's function of its leaves is compared by simulating both netlists on
the same random leaf values, and exhaustively where a cone has few leaves.
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")
CLOCK_PINS = {"CLK", "clk", "fab_clk"}
WIDTH = 8192
EXHAUSTIVE_LEAVES = 13


def fail(message):
    print(f"cone_patch: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    pins = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return pins


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            found = {}
            for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', block, re.S):
                match = re.search(r'\bfunction\s*:\s*"([^"]*)"', body)
                if match and re.search(r"direction\s*:\s*output", body):
                    found[pin] = match.group(1)
            if found:
                functions[name] = found
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    if not re.fullmatch(r"[\sA-Za-z0-9_()~&|^]*", expression):
        fail(f"unparsed cell function {function!r}")
    return expression


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bh][0-9a-fA-F]+)|([{},])")


def split_bits(expression):
    """Bits of a connection, most significant first."""
    bits = []
    for escaped, plain, constant, mark in TOKEN.findall(expression + " "):
        if escaped:
            bits.append(escaped)
        elif plain:
            bits.append(plain)
        elif constant:
            size, value = constant.split("'")
            base = 2 if value[0] == "b" else 16
            number = int(value[1:], base)
            bits.extend(f"1'b{(number >> index) & 1}" for index in reversed(range(int(size))))
    return bits


class Netlist:
    def __init__(self, path, pins):
        self.inputs, self.outputs = [], []
        self.instances = {}
        self.buses = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        self.assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split()[0]
            if head in ("input", "output"):
                match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [name.strip().lstrip("\\") for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                        self.buses[name] = bits
                    else:
                        bits = [name]
                    (self.inputs if head == "input" else self.outputs).extend(bits)
                continue
            if head == "wire":
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((split_bits(left)[0], split_bits(right)[0]))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unparsed statement {statement[:80]!r}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            if master not in pins:
                fail(f"{path}: no LEF for {master}")
            conns = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                bits = split_bits(expression)
                if len(bits) == 1:
                    conns[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        conns[f"{pin}[{index}]"] = bit
            self.instances[name] = (master, conns)
        self.index(pins)

    def index(self, pins):
        self.driver = {}
        for name, (master, conns) in self.instances.items():
            for pin, net in conns.items():
                if direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
        for net in self.inputs:
            self.driver[net] = ("", net)
        for left, right in self.assigns:
            self.driver[left] = ("=", right)


def direction(master, pin):
    pins = PINS[master]
    return pins.get(pin) or pins.get(pin.split("[")[0])


def base_name(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_boundary(master):
    return master.startswith(SEQUENTIAL) or not master.endswith(("_L", "_R", "_SL"))


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Simulator:
    def __init__(self, netlist, pins, functions, width):
        self.netlist, self.pins, self.functions = netlist, pins, functions
        self.mask = (1 << width) - 1
        self.width = width
        self.values = {}
        self.leaf_values = None

    def leaf_value(self, leaf):
        if self.leaf_values is not None:
            return self.leaf_values.get(leaf, 0)
        seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest()[:8], "little")
        return random.Random(seed).getrandbits(self.width)

    def leaf(self, net):
        """The leaf that drives a net, or None where a gate does."""
        if net in ("1'b0", "1'b1"):
            return ("const", net)
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        name, pin = driver
        if name == "":
            return ("port", pin)
        if name == "=":
            return None
        master = self.netlist.instances[name][0]
        if is_boundary(master):
            return ("pin", base_name(name), pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    self.values[current] = self.mask if leaf[1] == "1'b1" else 0
                else:
                    self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            if name == "=":
                if pin in self.values:
                    self.values[current] = self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, conns = self.netlist.instances[name]
            inputs = [net_in for pin_in, net_in in conns.items()
                      if direction(master, pin_in) == "input"]
            missing = [net_in for net_in in inputs if net_in not in self.values]
            if missing:
                if len(stack) > 200000:
                    fail(f"combinational loop through {name}")
                stack.extend(missing)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                fail(f"no function for {master} pin {pin}")
            scope = {pin_in: self.values[net_in] for pin_in, net_in in conns.items()
                     if direction(master, pin_in) == "input"}
            function = self.functions[master][pin].strip()
            if function in ("0", "1"):
                result = self.mask if function == "1" else 0
            else:
                result = eval(python_expression(function), {}, scope)
            self.values[current] = result & self.mask
            stack.pop()
        return self.values[net]


def cone(netlist, net, reuse=None):
    """Gates and leaves of the cone behind a net, cut at reused nets."""
    gates, leaves, stack, seen = [], set(), [net], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if reuse is not None and current != net and reuse(current):
            leaves.add(("reuse", current))
            continue
        if current in ("1'b0", "1'b1"):
            leaves.add(("const", current))
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            leaves.add(("undriven", current))
            continue
        name, pin = driver
        if name == "":
            leaves.add(("port", pin))
            continue
        if name == "=":
            stack.append(pin)
            continue
        master, conns = netlist.instances[name]
        if is_boundary(master):
            leaves.add(("pin", base_name(name), pin))
            continue
        gates.append(name)
        stack.extend(net_in for pin_in, net_in in conns.items() if direction(master, pin_in) == "input")
    return gates, leaves


def endpoints(netlist, pins):
    """Every endpoint, keyed by (base name, pin), with the net it reads."""
    found = {}
    for name, (master, conns) in netlist.instances.items():
        if not is_boundary(master):
            continue
        for pin, net in conns.items():
            if direction(master, pin) != "input" or pin in CLOCK_PINS:
                continue
            found[("pin", base_name(name), pin)] = net
    for port in netlist.outputs:
        found[("port", port)] = port
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
PINS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="synthesis netlist of the frozen RTL")
    parser.add_argument("--after", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="routed netlist that takes the patch")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch", required=True, help="Tcl patch for eco_insert.tcl")
    parser.add_argument("--report", required=True, help="JSON report of the changed cones")
    parser.add_argument("--prefix", default="eco1_")
    args = parser.parse_args()

    PINS.update(read_lef_pins(args.lef))
    functions = read_functions(args.liberty)
    before = Netlist(args.before, PINS)
    after = Netlist(args.after, PINS)
    routed = Netlist(args.routed, PINS)

    ends_before = endpoints(before, PINS)
    ends_after = endpoints(after, PINS)
    only_before = sorted(set(ends_before) - set(ends_after))
    only_after = sorted(set(ends_after) - set(ends_before))
    if only_after:
        fail(f"endpoints only in the patched netlist, such as {only_after[:3]}: flops added")
    # Every flop of the routed top stays, so one that synthesis dropped or
    # joined to another would need a cone that this netlist does not give.
    if only_before:
        fail(f"endpoints only in the frozen netlist, such as {only_before[:3]}: flops dropped or joined")

    # Random signatures of every endpoint in both netlists
    sim_before = Simulator(before, PINS, functions, WIDTH)
    sim_after = Simulator(after, PINS, functions, WIDTH)
    changed, exhaustive = [], 0
    for key in sorted(ends_after):
        net_before, net_after = ends_before[key], ends_after[key]
        if sim_before.value(net_before) != sim_after.value(net_after):
            changed.append(key)
            continue
        # Small cones are compared over every leaf value
        leaves = cone(before, net_before)[1] | cone(after, net_after)[1]
        leaves = sorted(leaf for leaf in leaves if leaf[0] != "const")
        if len(leaves) <= EXHAUSTIVE_LEAVES:
            width = 1 << len(leaves)
            table = {}
            for index, leaf in enumerate(leaves):
                pattern = 0
                for row in range(width):
                    if (row >> index) & 1:
                        pattern |= 1 << row
                table[leaf] = pattern
            results = []
            for netlist, net in ((before, net_before), (after, net_after)):
                small = Simulator(netlist, PINS, functions, width)
                small.leaf_values = table
                results.append(small.value(net))
            exhaustive += 1
            if results[0] != results[1]:
                changed.append(key)

    # Nets of the routed netlist that the new cones can reuse
    # A gate of a changed cone whose output equals a routed net on the same
    # leaves is not copied: the routed net, already sized and routed, takes
    # its place. Equal means equal signatures, or equal tables where the
    # leaves are few, so the equivalence check of the result stays the proof.
    sim_routed = Simulator(routed, PINS, functions, WIDTH)
    by_signature = {}
    for net in routed.driver:
        name, _ = routed.driver[net]
        if name in ("", "=") or is_boundary(routed.instances[name][0]):
            continue
        by_signature.setdefault(sim_routed.value(net), []).append(net)
    support_cache = {}

    def support(netlist, net):
        key = (id(netlist), net)
        if key not in support_cache:
            support_cache[key] = frozenset(leaf for leaf in cone(netlist, net)[1] if leaf[0] != "const")
        return support_cache[key]

    reused = {}

    def reusable(net):
        if net in reused:
            return reused[net] is not None
        reused[net] = None
        driver = after.driver.get(net)
        if driver is None or driver[0] in ("", "="):
            return False
        value = sim_after.value(net)
        if value in (0, sim_after.mask):
            return False
        wanted = support(after, net)
        for candidate in by_signature.get(value, []):
            if support(routed, candidate) == wanted:
                reused[net] = candidate
                return True
        return False

    # Cones of the changed endpoints in the patched netlist
    gates, leaves = [], set()
    for key in changed:
        cone_gates, cone_leaves = cone(after, ends_after[key], reusable)
        gates.extend(gate for gate in cone_gates if gate not in gates)
        leaves |= cone_leaves
    reused_nets = sorted({reused[leaf[1]] for leaf in leaves if leaf[0] == "reuse"})
    for leaf in leaves:
        if leaf[0] in ("const", "undriven"):
            fail(f"cone leaf {leaf} has no counterpart in the routed database")

    # Routed names: registers keep their names, suffix included
    routed_by_base = {}
    for name, (master, conns) in routed.instances.items():
        if is_boundary(master):
            routed_by_base[base_name(name)] = (name, master)

    def routed_pin(kind_name_pin):
        _, base, pin = kind_name_pin
        if base not in routed_by_base:
            fail(f"no routed instance for {base}")
        name, master = routed_by_base[base]
        if direction(master, pin) is None:
            fail(f"routed {name} ({master}) has no pin {pin}")
        return name, pin

    # An input port reaches the core through its port buffer, which stays
    # the port's only load, so a new gate reads the buffer's output.
    def port_source(port):
        wanted = frozenset([("port", port)])
        found = []
        for candidate in by_signature.get(sim_after.value(port), []):
            if support(routed, candidate) != wanted:
                continue
            name, _ = routed.driver[candidate]
            master, conns = routed.instances[name]
            direct = any(net_in == port for pin_in, net_in in conns.items()
                         if direction(master, pin_in) == "input")
            found.append((not direct, candidate))
        if found:
            return ["rnet", sorted(found)[0][1]]
        return ["bterm", port]

    net_names, lines, count = {}, [], 0

    def new_net(net):
        nonlocal count
        if net not in net_names:
            count += 1
            net_names[net] = f"{args.prefix}n{count}"
        return net_names[net]

    def source(net):
        """Where a gate input of the cone connects in the routed database."""
        while after.driver.get(net, ("", ""))[0] == "=":
            net = after.driver[net][1]
        if reused.get(net) is not None:
            return ["rnet", reused[net]]
        name, pin = after.driver[net]
        if name == "":
            return port_source(pin)
        master = after.instances[name][0]
        if is_boundary(master):
            return ["iterm", *routed_pin(("pin", base_name(name), pin))]
        return ["net", new_net(net)]

    cells = []
    for index, gate in enumerate(gates, 1):
        master, conns = after.instances[gate]
        cell = f"{args.prefix}g{index}"
        pins_out = []
        for pin, net in conns.items():
            kind = direction(master, pin)
            if kind == "output":
                pins_out.append([pin, "net", new_net(net)])
            elif kind == "input":
                pins_out.append([pin, *source(net)])
        cells.append([cell, master, pins_out, gate])

    reconnects, old_gates = [], set()
    for key in changed:
        if key[0] == "port":
            fail(f"output port {key[1]} changes, which the stage does not patch")
        name, pin = routed_pin(key)
        reconnects.append([name, pin, *source(ends_after[key])])
        old_gates.update(cone(routed, routed.instances[name][1][pin])[0])

    def tcl(items):
        return " ".join("{" + str(item) + "}" if not isinstance(item, list) else "{" + tcl(item) + "}"
                        for item in items)

    with open(args.patch, "w") as out:
        out.write("# generated by flow/eco/cone_patch.py\n")
        out.write(f"# {len(changed)} endpoints changed, {len(cells)} cells, {len(net_names)} nets\n")
        out.write(f"set eco_nets {{{tcl(sorted(net_names.values()))}}}\n")
        out.write("set eco_cells {\n")
        for cell, master, pins_list, _ in cells:
            out.write(f"  {{{cell} {master} {{{tcl(pins_list)}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for item in reconnects:
            out.write(f"  {{{tcl(item)}}}\n")
        out.write("}\n")

    report = {
        "endpoints_compared": len(ends_after),
        "endpoints_only_before": [list(key) for key in only_before],
        "endpoints_exhaustive": exhaustive,
        "signature_bits": WIDTH,
        "changed": [list(key) for key in changed],
        "cells": {cell: {"master": master, "from": gate} for cell, master, _, gate in cells},
        "nets": len(net_names),
        "routed_cone_gates": len(old_gates),
        "reused_nets": reused_nets,
        "leaves": sorted(list(leaf) for leaf in leaves),
    }
    Path(args.report).write_text(json.dumps(report, indent=1) + "\n")
    print(f"cone_patch: {len(ends_after)} endpoints, {len(changed)} changed, "
          f"{len(cells)} cells and {len(net_names)} nets in their cones, {len(reused_nets)} routed nets reused, "
          f"{len(old_gates)} gates in their routed cones")
    for key in changed:
        print(f"  changed {' '.join(key[1:])}")


if __name__ == "__main__":
    main()
