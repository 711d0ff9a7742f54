#!/usr/bin/env python3
# ============================================================================
# saif_pins.py : net activity of a simulation onto cell pins
# ============================================================================
"""Rewrite a SAIF file that holds net activity into one that holds the
activity of every cell pin, which is what OpenSTA's read_saif annotates.

    saif_pins.py --top drp_tile --scope tile_window/bench/dut \\
                 --netlist 6_final.v [--netlist ...] nets.saif pins.saif

The simulator writes one record for each net of a module's scope. Each pin
of a leaf cell takes the record of the net on it, so a net's activity counts
at its driver and at every load. Exits 2 when a connected pin finds no
record, or when a file can't be read.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist                                                   # noqa: E402

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|[^\s()]+')
STATES = ("T0", "T1", "TX", "TC")
PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$\[\].]*$")


def fail(message):
    print(f"saif_pins: {message}", file=sys.stderr)
    sys.exit(2)


def unescaped(name):
    return re.sub(r"\\(.)", r"\1", name)


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def instance_name(name):
    # read_saif takes instance names as they stand, without escapes
    if not PLAIN.match(name):
        fail(f"instance name {name} can't be written for read_saif")
    return name


# ----------------------------------------------------------------------------
# SAIF reading
# ----------------------------------------------------------------------------
def parse(text, path):
    stack = [[]]
    for token in SAIF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                fail(f"{path}: unbalanced parentheses")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path}: not a SAIF file")
    return stack[0][0]


class Scope:
    def __init__(self):
        self.nets = {}
        self.children = {}


def scope_of(entry, path):
    scope = Scope()
    for item in entry:
        if not isinstance(item, list):
            continue
        if item[0] == "INSTANCE":
            rest = item[1:]
            if rest and rest[0].startswith('"'):
                rest = rest[1:]
            scope.children[unescaped(rest[0])] = scope_of(rest[1:], path)
        elif item[0] == "NET":
            for record in item[1:]:
                values = {}
                for state in record[1:]:
                    if len(state) != 2 or not state[1].isdigit():
                        fail(f"{path}: can't read the record of {record[0]}")
                    values[state[0]] = int(state[1])
                if any(state not in values for state in STATES):
                    fail(f"{path}: incomplete record of {record[0]}")
                scope.nets[unescaped(record[0])] = values
    return scope


def read_saif(path):
    with open(path) as handle:
        saif = parse(handle.read(), path)
    header = {}
    for item in saif[1:]:
        if isinstance(item, list) and item[0] in ("TIMESCALE", "DURATION"):
            header[item[0]] = " ".join(item[1:])
    if "DURATION" not in header or "TIMESCALE" not in header:
        fail(f"{path}: no DURATION or TIMESCALE")
    return header, scope_of(saif[1:], path)


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def net_records(flat, scope, prefix, records):
    for net, values in scope.nets.items():
        records.setdefault(flat.find(prefix + net), values)
    for name, child in scope.children.items():
        net_records(flat, child, prefix + name + "/", records)


def record_text(name, values):
    states = " ".join(f"({state} {values[state]})" for state in STATES)
    return f"({escaped(name)} {states})"


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("nets")
    parser.add_argument("pins")
    args = parser.parse_args()

    try:
        flat = netlist.Flat(netlist.read(args.netlist), args.top)
        header, root = read_saif(args.nets)
    except (OSError, netlist.NetlistError) as error:
        fail(str(error))

    scope = root
    for name in args.scope.split("/"):
        if name not in scope.children:
            fail(f"{args.nets}: no scope {args.scope}")
        scope = scope.children[name]
    records = {}
    net_records(flat, scope, "", records)

    # Leaf pins, grouped by the hierarchy above each leaf
    groups = collections.defaultdict(list)
    missing = []
    pins = 0
    for leaf in flat.leaves:
        parts = leaf.name.split("/")
        lines = []
        for pin, bits in leaf.pins.items():
            if len(bits) != 1 or bits[0].startswith("<"):
                continue
            values = records.get(flat.find(bits[0]))
            if values is None:
                missing.append(f"{leaf.name}/{pin}")
                continue
            lines.append(record_text(pin, values))
            pins += 1
        if lines:
            groups[tuple(parts[:-1])].append((parts[-1], lines))
    if missing:
        fail(f"{len(missing)} pins have no activity, {', '.join(missing[:5])}")
    if pins == 0:
        fail("no pin took an activity")

    ports = []
    for port in flat.top.ports:
        for bit in flat.top.bits(port):
            values = scope.nets.get(bit)
            if values is None:
                fail(f"{args.nets}: port {bit} has no record")
            ports.append(record_text(bit, values))

    # Pin SAIF, in the simulator's scope
    with open(args.pins, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f"(DIVIDER / )\n(TIMESCALE {header['TIMESCALE']})\n")
        out.write(f"(DURATION {header['DURATION']})\n")
        names = args.scope.split("/")
        for name in names:
            out.write(f"(INSTANCE {instance_name(name)}\n")
        out.write("(NET\n" + "\n".join(ports) + "\n)\n")
        opened = ()
        for path in sorted(groups):
            common = 0
            while common < min(len(opened), len(path)) and opened[common] == path[common]:
                common += 1
            out.write(")\n" * (len(opened) - common))
            for name in path[common:]:
                out.write(f"(INSTANCE {instance_name(name)}\n")
            opened = path
            for name, lines in groups[path]:
                out.write(f"(INSTANCE {instance_name(name)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
        out.write(")\n" * len(opened))
        out.write(")\n" * len(names))
        out.write(")\n")
    print(f"{pins} pins of {len(flat.leaves)} cells annotated, {len(ports)} ports, "
          f"duration {header['DURATION']} x {header['TIMESCALE']}")


if __name__ == "__main__":
    main()
