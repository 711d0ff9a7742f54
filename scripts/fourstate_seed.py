#!/usr/bin/env python3
# ============================================================================
# fourstate_seed.py : loader of a bench's seeded registers
# ============================================================================
"""Write the tasks that load the registers a four-state bench starts from
seeded values, for the RTL or for a netlist.

    fourstate_seed.py --bench BENCH.sv --top drp_cluster --out seed.svh
                      [--cells cells.v --list files.f NETLIST...]

The bench names each group of registers in a string array SEEDED_<GROUP>_NAMES
of SEEDED_<GROUP> entries, one bit each, relative to its instance dut. Every
group gets a task seed_hold_<group>, which forces each register's input (RTL:
the variable itself) to its bit of seed_<group>_value, a task
seed_release_<group>, and a function seed_read_<group>, which returns what the
registers hold. Without netlists the names are RTL variables. With them, each
name must be exactly one flop of the top module.
"""

import argparse
import os
import re
import sys

from netlist_reader import NetlistError, read

GROUP = re.compile(r"localparam\s+int\s+SEEDED_(\w+)\s*=\s*(\d+)\s*;")
NAMES = re.compile(r"localparam\s+string\s+SEEDED_(\w+)_NAMES\s*\[\s*SEEDED_\1\s*\]\s*=\s*'\{(.*?)\}\s*;", re.S)
STRING = re.compile(r'"([^"]*)"')
BIT = re.compile(r"^(.*)\[(\d+)\]$")
FLOP = re.compile(r"^(DFF|SDF)")
SCOPE = "dut"


# ----------------------------------------------------------------------------
# Bench lists
# ----------------------------------------------------------------------------
def read_groups(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    sizes = {match.group(1): int(match.group(2)) for match in GROUP.finditer(text)}
    groups = {}
    for match in NAMES.finditer(text):
        group = match.group(1)
        names = STRING.findall(match.group(2))
        if group not in sizes:
            raise SystemExit("fourstate_seed: SEEDED_%s has no size in %s" % (group, path))
        if len(names) != sizes[group]:
            raise SystemExit("fourstate_seed: SEEDED_%s is %d, but %d names are listed"
                             % (group, sizes[group], len(names)))
        if len(names) > 32:
            raise SystemExit("fourstate_seed: SEEDED_%s lists more than 32 registers" % group)
        groups[group.lower()] = names
    if not groups or set(sizes) != {group.upper() for group in groups}:
        raise SystemExit("fourstate_seed: no complete SEEDED_<GROUP> lists in %s" % path)
    every = [name for names in groups.values() for name in names]
    repeated = sorted(set(name for name in every if every.count(name) > 1))
    if repeated:
        raise SystemExit("fourstate_seed: listed twice: %s" % ", ".join(repeated))
    return groups


# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
# A variable is forced whole, so every bit of a vector must be listed. The
# value is cast to the variable's own type, which lets an enum take a code
# that none of its names has (a power-up state outside the machine).
def rtl_lines(group, names):
    variables = {}
    for index, name in enumerate(names):
        match = BIT.match(name)
        variable, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        variables.setdefault(variable, {})[bit] = index
    hold, release, read_back = [], [], []
    for variable, bits in variables.items():
        if None in bits:
            if len(bits) > 1:
                raise SystemExit("fourstate_seed: %s is listed both whole and by bit" % variable)
            value = "seed_%s_value[%d]" % (group, bits[None])
        else:
            if sorted(bits) != list(range(len(bits))):
                raise SystemExit("fourstate_seed: %s lists bits %s, not 0 up" % (variable, sorted(bits)))
            value = "{%s}" % ", ".join("seed_%s_value[%d]" % (group, bits[bit]) for bit in sorted(bits, reverse=True))
        hold.append("    force %s.%s = type(%s.%s)'(%s);" % (SCOPE, variable, SCOPE, variable, value))
        release.append("    release %s.%s;" % (SCOPE, variable))
    for name in names:
        read_back.append("%s.%s" % (SCOPE, name))
    return hold, release, read_back


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Synthesis names a register's flop after the register, with a suffix that
# starts with a dollar sign. The force goes on the data net of the cell
# model's state table, inside the cell, because the simulator joins a D pin
# with its outer net. A force there loaded the same value into every flop on
# that net (fab_ack shares its D net with fab_state[1]).
STATE_TABLE = re.compile(r"altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\)\s*;")
OUTPUT = re.compile(r"buf\s*\(\s*(QN?)\s*,\s*(\w+)\s*\)\s*;")


def model_text(models, model):
    for path in models:
        with open(path) as source:
            text = source.read()
        start = re.search(r"^\s*module\s+%s\b" % re.escape(model), text, re.M)
        if start:
            return text[start.end():text.index("endmodule", start.end())]
    raise SystemExit("fourstate_seed: no model %s in the file list" % model)


def wrapped_model(cells, cell):
    start = re.search(r"^module\s+%s\b" % re.escape(cell), cells, re.M)
    body = cells[start.end():cells.index("endmodule", start.end())]
    model = re.search(r"^\s*(\w+)\s+u_cell\s*\(", body, re.M)
    if not model:
        raise SystemExit("fourstate_seed: the wrapper of %s has no u_cell" % cell)
    return model.group(1)


def load_point(cell, models, cells):
    if re.search(r"^module\s+%s\b" % re.escape(cell), cells, re.M):
        model, path = wrapped_model(cells, cell), ".u_cell"
    else:
        model, path = cell, ""
    body = model_text(models, model)
    tables = STATE_TABLE.findall(body)
    outputs = OUTPUT.findall(body)
    if len(tables) != 1 or tables[0][1] != "delayed_CLK" or len(outputs) != 1 or outputs[0][1] != tables[0][0]:
        raise SystemExit("fourstate_seed: %s is not a rising-edge flop whose output follows one state table" % model)
    pin, data = outputs[0][0], tables[0][2]
    return "%s.%s" % (path, data), pin == "QN"


def netlist_lines(group, names, instances, models, cells):
    hold, release, read_back = [], [], []
    for index, name in enumerate(names):
        found = [instance for instance in instances
                 if instance.name == name or instance.name.startswith(name + "$")]
        if len(found) != 1:
            raise SystemExit("fourstate_seed: %s matches %d instances of the top" % (name, len(found)))
        flop = found[0]
        if not FLOP.match(flop.cell):
            raise SystemExit("fourstate_seed: %s is a %s, not a flop" % (flop.name, flop.cell))
        data, inverted = load_point(flop.cell, models, cells)
        instance = "%s.\\%s " % (SCOPE, flop.name)
        value = "seed_%s_value[%d]" % (group, index)
        hold.append("    force %s%s = %s%s;" % (instance, data, "~" if inverted else "", value))
        release.append("    release %s%s;" % (instance, data))
        read_back.append("~%s.QN" % instance if inverted else "%s.Q" % instance)
    return hold, release, read_back


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="*")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", help="cell wrappers of the netlists")
    parser.add_argument("--list", help="file list of the simulation, which holds the cell models")
    arguments = parser.parse_args()

    groups = read_groups(arguments.bench)
    instances = None
    cells = ""
    models = []
    if arguments.netlists:
        if not arguments.cells or not arguments.list:
            raise SystemExit("fourstate_seed: netlists need --cells and --list")
        with open(arguments.cells) as source:
            cells = source.read()
        netlists = set(os.path.abspath(path) for path in arguments.netlists)
        with open(arguments.list) as source:
            models = [line.strip() for line in source
                      if line.strip() and os.path.abspath(line.strip()) not in netlists]
        try:
            modules = read(arguments.netlists)
        except NetlistError as error:
            raise SystemExit("fourstate_seed: %s" % error)
        if arguments.top not in modules:
            raise SystemExit("fourstate_seed: no module %s in the netlists" % arguments.top)
        instances = modules[arguments.top].instances

    source = "netlist" if instances is not None else "RTL"
    blocks = ["// generated by scripts/fourstate_seed.py from %s, %s of %s"
              % (os.path.basename(arguments.bench), source, arguments.top)]
    for group, names in groups.items():
        if instances is None:
            hold, release, read_back = rtl_lines(group, names)
        else:
            hold, release, read_back = netlist_lines(group, names, instances, models, cells)
        blocks.append("")
        blocks.append("  task seed_hold_%s;\n%s\n  endtask" % (group, "\n".join(hold)))
        blocks.append("")
        blocks.append("  task seed_release_%s;\n%s\n  endtask" % (group, "\n".join(release)))
        blocks.append("")
        blocks.append("  function automatic logic [SEEDED_%s-1:0] seed_read_%s;\n    return {%s};\n  endfunction"
                      % (group.upper(), group, ",\n            ".join(reversed(read_back))))
        print("fourstate_seed: %s, %d %s registers of %s" % (group, len(names), source, arguments.top))

    with open(arguments.out, "w") as target:
        target.write("\n".join(blocks) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
