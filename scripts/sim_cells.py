#!/usr/bin/env python3
# ============================================================================
# sim_cells.py : kit cell models and file list for simulation
# ============================================================================
"""Write the cell wrappers and the file list that let a simulator run RTL or
netlists on the kit's Verilog cell models, which are read in place.

    sim_cells.py --cells cells.v --list files.f SOURCE...

The kit gives models of its RVT cells only. Every LVT or SLVT cell that the
sources use gets a wrapper of its own name around the RVT model, whose
function is the same. The file list names the kit's model files, the
wrappers and the sources, in that order.
"""

import argparse
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL = re.compile(r"\b([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\b")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]*);", re.M)


# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------
def read_kit(kit):
    models = {}
    texts = {}
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        with open(path) as source:
            text = source.read()
        for match in MODULE.finditer(text):
            end = text.find("endmodule", match.end())
            texts[match.group(1)] = (name, match.start(), end + len("endmodule"))
            body = text[match.end():end]
            order = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in DECLARATION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            missing = [port for port in order if port not in directions]
            if missing:
                raise SystemExit("sim_cells: %s in %s has undeclared ports %s" % (match.group(1), path, missing))
            models[match.group(1)] = (order, directions)
    return models, texts


# ----------------------------------------------------------------------------
# Wrappers
# ----------------------------------------------------------------------------
def wrapper(name, model, ports, delay_ps):
    order, directions = ports
    lines = ["module %s (%s);" % (name, ", ".join(order)) if order else "module %s;" % name]
    for port in order:
        lines.append("  %s %s;" % (directions[port], port))
    delayed = STORAGE.match(name) is not None and delay_ps > 0
    outputs = [port for port in order if directions[port] == "output"]
    if delayed:
        for port in outputs:
            lines.append("  wire %s_cell;" % port)
    connections = ", ".join(
        ".%s(%s)" % (port, port + "_cell" if delayed and port in outputs else port) for port in order)
    lines.append("  %s u_cell (%s);" % (model, connections))
    if delayed:
        for port in outputs:
            lines.append("  assign #(%g) %s = %s_cell;" % (delay_ps / 1000.0, port, port))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--cells", required=True, help="wrapper file to write")
    parser.add_argument("--list", required=True, help="file list to write")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--delay-ps", type=float, default=1.0,
                        help="delay of flop and latch outputs")
    arguments = parser.parse_args()

    models, texts = read_kit(arguments.kit)

    used = set()
    for path in arguments.sources:
        with open(path) as source:
            used.update(match.group(0) for match in CELL.finditer(source.read()))

    # The netlists run without timing, so every flop and latch output is
    # delayed by a picosecond. A flop behind more clock buffers or gates than
    # its neighbour then still samples the neighbour's old output, whatever
    # order the simulator takes its events in. Without it, Verilator took a
    # bit through two flops at one edge where clock gates stood between them.
    # An RVT flop or latch (repair may swap a lockup latch to RVT) takes the
    # same delay. Its kit model is renamed in a run-time copy of its file,
    # and the wrapper takes the kit's name.

    blocks = ["`timescale 1ns/1ps", ""]
    problems = []
    renamed = set()
    for name in sorted(used):
        base, flavour = name.rsplit("_", 1)
        model = base + "_R"
        if model not in models:
            problems.append("no kit model for %s" % name)
            continue
        if flavour == "R":
            if not (STORAGE.match(name) and arguments.delay_ps > 0):
                continue
            renamed.add(name)
            model = name + "_kit"
        blocks.append(wrapper(name, model, models[base + "_R"], arguments.delay_ps))
        blocks.append("")
    if problems:
        for problem in problems:
            print("sim_cells: %s" % problem, file=sys.stderr)
        return 1

    with open(arguments.cells, "w") as target:
        target.write("// generated by scripts/sim_cells.py from the sources' cells\n")
        target.write("\n".join(blocks))

    # Files with a renamed model are read from copies beside the wrappers.
    copies = {}
    for name in sorted(renamed):
        file_name, start, end = texts[name]
        with open(os.path.join(arguments.kit, file_name)) as source:
            module = source.read()[start:end]
        text = copies.get(file_name)
        if text is None:
            with open(os.path.join(arguments.kit, file_name)) as source:
                text = source.read()
        copies[file_name] = text.replace(module, module.replace("module " + name, "module " + name + "_kit", 1), 1)
    folder = os.path.dirname(os.path.abspath(arguments.cells))
    with open(arguments.list, "w") as target:
        for name in KIT_FILES:
            if name in copies:
                path = os.path.join(folder, "kit_copy_" + name)
                with open(path, "w") as copy:
                    copy.write(copies[name])
                target.write(path + "\n")
            else:
                target.write(os.path.join(os.path.abspath(arguments.kit), name) + "\n")
        target.write(os.path.abspath(arguments.cells) + "\n")
        for path in arguments.sources:
            target.write(os.path.abspath(path) + "\n")

    print("sim_cells: %d cells used, %d wrapped, %d RVT models renamed" % (
        len(used), sum(1 for name in used if not name.endswith("_R")) + len(renamed), len(renamed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
