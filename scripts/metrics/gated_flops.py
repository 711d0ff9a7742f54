#!/usr/bin/env python3
# ============================================================================
# gated_flops.py : share of flops behind clock gates
# ============================================================================
"""Count the flops of a routed netlist whose clock pin is reached from a clock
port through at least one clock gate (ICG cell).

    gated_flops.py --top drp_tile --clock clk --name tile NETLIST.v [...]

Every netlist given is read, so a top and its partitions are counted as one
flat design. The path back from a clock pin may pass buffers, inverters and
clock gates only. Exits 1 when the share is under the limit, and 2 when a
file can't be read or a clock pin can't be traced to a clock port.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout                                                    # noqa: E402
import netlist                                                   # noqa: E402

LIMIT_PCT = 95.0

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
GATE = re.compile(r"^ICG")


def fail(message):
    print(f"gated_flops: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
def drivers_of(flat, cells):
    drivers = {}
    for leaf in flat.leaves:
        cell = cells.get(leaf.master)
        if cell is None:
            fail(f"{leaf.name}: cell {leaf.master} is in no LEF")
        for pin, direction in cell.directions.items():
            if direction == "OUTPUT":
                net = flat.net(leaf, pin)
                if net is not None:
                    if net in drivers:
                        fail(f"net {net} has two drivers")
                    drivers[net] = (leaf, pin)
    return drivers


def follow(flat, cells, drivers, ports):
    """Returns a function from a clock net to (port, gates passed)."""
    known = {}

    def trace(start):
        path = []
        net = start
        while net not in known:
            path.append(net)
            if net in ports:
                known[net] = (net, 0)
                break
            if net not in drivers:
                fail(f"clock net {net} has no driver and is no clock port")
            leaf, _ = drivers[net]
            cell = cells[leaf.master]
            inputs = [pin for pin, direction in cell.directions.items() if direction == "INPUT"]
            if GATE.match(leaf.master):
                source = flat.net(leaf, "CLK")
            elif len(inputs) == 1:
                source = flat.net(leaf, inputs[0])
            else:
                fail(f"clock net {net} is driven by {leaf.master} ({leaf.name}), "
                     "which is no buffer, inverter or clock gate")
            if source is None or len(path) > 10000:
                fail(f"clock net {net} can't be traced through {leaf.name}")
            net = source
        port, gates = known[net]
        for step in reversed(path):
            if step not in known:
                leaf = drivers.get(step, (None, None))[0]
                if leaf is not None and GATE.match(leaf.master):
                    gates += 1
                known[step] = (port, gates)
            else:
                port, gates = known[step]
        return known[start]

    return trace


# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        cells = layout.kit_lef(args.flow_home)
        flat = netlist.Flat(netlist.read(args.netlists), args.top)
    except (OSError, netlist.NetlistError, layout.LayoutError) as error:
        fail(str(error))
    for clock in args.clock:
        if clock not in flat.top.directions:
            fail(f"{args.top} has no port {clock}")
    ports = {flat.find(clock): clock for clock in args.clock}
    drivers = drivers_of(flat, cells)
    trace = follow(flat, cells, drivers, ports)

    flops = 0
    gated = 0
    latches = 0
    by_port = {clock: [0, 0] for clock in args.clock}
    for leaf in flat.leaves:
        if LATCH.match(leaf.master):
            latches += 1
            continue
        if not FLOP.match(leaf.master):
            if "CLK" in leaf.pins and not GATE.match(leaf.master):
                fail(f"{leaf.name}: {leaf.master} has a clock pin and is no known flop")
            continue
        net = flat.net(leaf, "CLK")
        if net is None:
            fail(f"{leaf.name}: clock pin not connected")
        port, gates = trace(net)
        flops += 1
        by_port[ports[port]][0] += 1
        if gates > 0:
            gated += 1
            by_port[ports[port]][1] += 1

    if flops == 0:
        fail("no flops found")
    share = 100.0 * gated / flops
    for clock, (count, behind) in by_port.items():
        print(f"clock {clock}: {count} flops, {behind} behind a clock gate")
    print(f"latches, not counted: {latches}")
    print(f"FIGURE {args.name}_flops {flops}")
    print(f"FIGURE {args.name}_gated_flops {gated}")
    print(f"FIGURE {args.name}_gated_flops_pct {share:.2f}")
    if share < LIMIT_PCT:
        print(f"MISS {args.name}_gated_flops_pct {share:.2f} below {LIMIT_PCT:.0f}")
        sys.exit(1)
    print(f"PASS {args.name}_gated_flops_pct at least {LIMIT_PCT:.0f}")


if __name__ == "__main__":
    main()
