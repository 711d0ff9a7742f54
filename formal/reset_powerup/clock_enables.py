#!/usr/bin/env python3
# ============================================================================
# clock_enables.py : design registers as enabled registers of the step
# ============================================================================

import argparse
import re
import sys

# Clock and edge of a register, and the environment's signal that is 1 in
# the step before that edge
EDGES = {
    ("\\clk", "1"): "\\u_env.clk_rise_next",
    ("\\fab_clk", "1"): "\\u_env.fab_rise_next",
    ("\\fab_clk", "0"): "\\u_env.fab_fall_next",
}


def convert(lines):
    output = []
    count = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\s*)cell (\$\w+) (\S+)$", line)
        if not match:
            output.append(line)
            index += 1
            continue

        indent, kind, name = match.groups()
        end = index + 1
        while lines[end].strip() != "end":
            end += 1
        body = lines[index + 1:end]

        if kind != "$dff" and ("dff" in kind or "latch" in kind or kind == "$sr"):
            sys.exit(f"clock_enables: {name} is a {kind}, which this step does not take")
        if kind != "$dff":
            output.extend(lines[index:end + 1])
            index = end + 1
            continue

        parameters = {}
        ports = {}
        for entry in body:
            words = entry.split(None, 2)
            if words[0] == "parameter":
                parameters[words[1]] = words[2]
            elif words[0] == "connect":
                ports[words[1]] = words[2]
        edge = (ports["\\CLK"], parameters["\\CLK_POLARITY"])
        if edge not in EDGES:
            sys.exit(f"clock_enables: {name} is clocked by {edge[0]}, which has no step signal")

        width = parameters["\\WIDTH"]
        data = ports["\\D"]
        state = ports["\\Q"]
        held = f"$clock_enable${count}"
        count += 1
        output += [
            f"{indent}wire width {width} {held}",
            f"{indent}cell $mux {held}_mux",
            f"{indent}  parameter \\WIDTH {width}",
            f"{indent}  connect \\A {state}",
            f"{indent}  connect \\B {data}",
            f"{indent}  connect \\S {EDGES[edge]}",
            f"{indent}  connect \\Y {held}",
            f"{indent}end",
            f"{indent}cell $ff {name}",
            f"{indent}  parameter \\WIDTH {width}",
            f"{indent}  connect \\D {held}",
            f"{indent}  connect \\Q {state}",
            f"{indent}end",
        ]
        index = end + 1

    if count == 0:
        sys.exit("clock_enables: no clocked register found")
    return output, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.read().splitlines()
    output, count = convert(lines)
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"clock_enables: {count} registers")


if __name__ == "__main__":
    main()
