#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace the scan chains of a netlist
# ============================================================================
"""Trace every scan chain of a netlist from its scan output back to its scan
input, through buffers, inverters, lockup latches and the ports of
lower-level blocks, and count its flops and inversions.

    scan_chains.py --top drp_tile --chains 4 --plusargs chains.args NETLIST...

Exits 0 only if every chain reaches its own scan input, every flop of the
design is a scan flop on exactly one chain, and each rule asked for holds.
The plus-arguments file gives the shift testbench each chain's length and
inversion, and is written even when a check fails.
"""

import argparse
import json
import os
import re
import sys

from netlist_reader import NetlistError, read
from sim_cells import read_kit

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|ASYNC)")
LATCH = re.compile(r"^(DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
TILE_INDEX = re.compile(r"g_tile\[(\d+)\]")
FIRST_STAGE = re.compile(r"\.stage1(\[\d+\])?\$")


class Design:
    def __init__(self, modules, top, kit):
        self.modules = modules
        self.top = top
        self.kit = kit
        self.drivers = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        model = self.kit.get(cell.rsplit("_", 1)[0] + "_R")
        if model is None:
            raise NetlistError("no model or module for cell %s" % cell)
        return model[1].get(pin)

    def driver_map(self, name):
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {}

        def drive(bit, source):
            if bit.startswith("<"):
                return
            if bit in drivers and drivers[bit] != source:
                raise NetlistError("%s: net %s has two drivers" % (name, bit))
            drivers[bit] = source

        for port in module.ports:
            if module.directions.get(port) == "input":
                for bit in module.bits(port):
                    drive(bit, ("port", port))
        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                drive(target, ("assign", source))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.direction(instance.cell, pin) == "output":
                    for position, bit in enumerate(bits):
                        drive(bit, ("cell", instance, pin, position))
        self.drivers[name] = drivers
        return drivers

    def leaves(self, name, prefix=""):
        for instance in self.modules[name].instances:
            path = prefix + instance.name
            if instance.cell in self.modules:
                yield from self.leaves(instance.cell, path + "/")
            else:
                yield path, instance


# ----------------------------------------------------------------------------
# Backward trace
# ----------------------------------------------------------------------------
def trace_chain(design, chain):
    stack = []
    module = design.top
    bit = "scan_out[%d]" % chain
    flops = []
    latches = []
    segments = []
    inversions = 0
    seen = set()

    def path_of(instance):
        return "".join(frame[2] + "/" for frame in stack) + instance.name

    while True:
        key = (tuple(frame[2] for frame in stack), bit)
        if key in seen:
            raise NetlistError("chain %d loops at %s" % (chain, bit))
        seen.add(key)
        if bit.startswith("<"):
            raise NetlistError("chain %d is tied to %s, %d flops back from scan_out" % (chain, bit, len(flops)))
        source = design.driver_map(module).get(bit)
        if source is None:
            where = "/".join(frame[2] for frame in stack) or module
            raise NetlistError("chain %d: nothing drives %s in %s, %d flops back from scan_out" % (chain, bit, where, len(flops)))

        if source[0] == "port":
            port = source[1]
            if not stack:
                if bit != "scan_in[%d]" % chain:
                    raise NetlistError("chain %d starts at the input %s" % (chain, bit))
                break
            parent, instance, name, entered = stack.pop()
            if bit != "scan_in[%d]" % entered:
                raise NetlistError("chain %d enters %s at scan_out[%d] and leaves at %s"
                                   % (chain, name, entered, bit))
            position = design.modules[module].bits(port).index(bit)
            bit = instance.pins[port][position]
            module = parent
            continue

        if source[0] == "assign":
            bit = source[1]
            continue

        instance, pin, position = source[1], source[2], source[3]
        cell = instance.cell
        if cell in design.modules:
            inner = design.modules[cell].bits(pin)[position]
            match = re.fullmatch(r"scan_out\[(\d+)\]", inner)
            if match is None:
                raise NetlistError("chain %d leaves block %s at %s" % (chain, instance.name, inner))
            segments.append((path_of(instance), int(match.group(1))))
            stack.append((module, instance, instance.name, int(match.group(1))))
            module = cell
            bit = inner
            continue

        if BUFFER.match(cell):
            step = "A"
        elif INVERTER.match(cell):
            inversions += 1
            step = "A"
        elif SCAN_FLOP.match(cell):
            if pin == "QN":
                inversions += 1
            flops.append(path_of(instance))
            step = "SI"
        elif LATCH.match(cell):
            latches.append(path_of(instance))
            step = "D"
        else:
            raise NetlistError("chain %d meets %s (%s), %d flops back from scan_out" % (chain, cell, path_of(instance), len(flops)))
        if not instance.pins.get(step):
            raise NetlistError("chain %d: %s of %s is open, %d flops back from scan_out" % (chain, step, path_of(instance), len(flops)))
        bit = instance.pins[step][0]

    flops.reverse()
    latches.reverse()
    segments.reverse()
    return {"chain": chain, "length": len(flops), "inversions": inversions, "latches": len(latches),
            "segments": segments, "flops": flops}


# ----------------------------------------------------------------------------
# Clock of each flop
# ----------------------------------------------------------------------------
def clock_roots(design):
    """Top-level clock port of every flop, through buffers, inverters,
    clock gates and block ports."""
    roots = {}

    def root(module, bit, stack):
        for _ in range(10000):
            if bit.startswith("<"):
                return bit
            source = design.driver_map(module).get(bit)
            if source is None:
                return "undriven"
            if source[0] == "port":
                if not stack:
                    return bit
                parent, instance = stack.pop()
                position = design.modules[module].bits(source[1]).index(bit)
                bit = instance.pins[source[1]][position]
                module = parent
                continue
            if source[0] == "assign":
                bit = source[1]
                continue
            instance, pin = source[1], source[2]
            if instance.cell in design.modules:
                stack.append((module, instance))
                module = instance.cell
                bit = design.modules[module].bits(pin)[source[3]]
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                bit = instance.pins["A"][0]
            elif CLOCK_GATE.match(instance.cell):
                bit = instance.pins["CLK"][0]
            else:
                return "logic"
        return "loop"

    def walk(name, prefix, stack):
        for instance in design.modules[name].instances:
            path = prefix + instance.name
            if instance.cell in design.modules:
                walk(instance.cell, path + "/", stack + [(name, instance)])
            elif FLOP.match(instance.cell):
                roots[path] = root(name, instance.pins["CLK"][0], list(stack))

    walk(design.top, "", [])
    return roots


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def cluster_rule(result):
    """Chain 2m+h runs through chains 2h and 2h+1 of tile m, then of tile
    m+4, the other chains stay in the top, and no chain ends on the first
    stage of a synchronizer."""
    problems = []
    for entry in result:
        chain = entry["chain"]
        seen = []
        for path, tile_chain in entry["segments"]:
            match = TILE_INDEX.search(path)
            seen.append((int(match.group(1)) if match else -1, tile_chain))
        if chain < 8:
            first, half = chain // 2, chain % 2
            wanted = [(first, 2 * half), (first, 2 * half + 1), (first + 4, 2 * half), (first + 4, 2 * half + 1)]
        else:
            wanted = []
        if seen != wanted:
            problems.append("chain %d passes tile chains %s, not %s" % (chain, seen, wanted))
        if entry["flops"] and FIRST_STAGE.search(entry["flops"][-1]):
            problems.append("chain %d ends on the synchronizer stage %s" % (chain, entry["flops"][-1]))
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="testbench arguments to write")
    parser.add_argument("--json", help="chains with their flops, to write")
    parser.add_argument("--cluster-rule", action="store_true",
                        help="hold chains to the cluster's order of tile chains and clock domains")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    arguments = parser.parse_args()

    problems = []
    try:
        modules = read(arguments.netlists)
    except (NetlistError, OSError) as error:
        print("scan_chains: %s" % error)
        print("scan_chains: FAIL, netlist not read")
        return 1
    if arguments.top not in modules:
        print("scan_chains: FAIL, no module %s" % arguments.top)
        return 1
    design = Design(modules, arguments.top, read_kit(arguments.kit)[0])

    # chains
    result = []
    for chain in range(arguments.chains):
        try:
            result.append(trace_chain(design, chain))
        except NetlistError as error:
            problems.append(str(error))
            result.append({"chain": chain, "length": -1, "inversions": 0, "latches": 0,
                           "segments": [], "flops": [], "error": str(error)})

    # every flop on exactly one chain
    placed = {}
    for entry in result:
        for flop in entry["flops"]:
            placed[flop] = placed.get(flop, 0) + 1
    twice = [flop for flop, count in placed.items() if count > 1]
    plain = []
    off_chain = []
    total = 0
    for path, instance in design.leaves(arguments.top):
        if not FLOP.match(instance.cell):
            continue
        total += 1
        if not SCAN_FLOP.match(instance.cell):
            plain.append(path)
        elif path not in placed:
            off_chain.append(path)
    if twice:
        problems.append("%d flops on more than one chain, first %s" % (len(twice), twice[0]))
    if plain:
        problems.append("%d flops are not scan flops, first %s" % (len(plain), plain[0]))
    if off_chain:
        problems.append("%d scan flops on no chain, first %s" % (len(off_chain), off_chain[0]))

    # clock domains
    roots = clock_roots(design)
    for entry in result:
        domains = sorted({roots.get(flop, "none") for flop in entry["flops"]})
        entry["clocks"] = domains
        if len(domains) > 1:
            problems.append("chain %d mixes clocks %s" % (entry["chain"], domains))
    if arguments.cluster_rule:
        problems += cluster_rule(result)
        own = [entry["clocks"] for entry in result if entry["chain"] >= 8]
        if sorted(map(tuple, own)) != [("clk",)] * 3 + [("fab_clk",)]:
            problems.append("chains 8 to 11 run on clocks %s, not three on clk and one on fab_clk" % own)
        for entry in result[:8]:
            if entry["clocks"] not in (["clk"], []):
                problems.append("chain %d runs on %s" % (entry["chain"], entry["clocks"]))

    # report
    for entry in result:
        if entry["length"] < 0:
            print("chain %2d  not traced: %s" % (entry["chain"], entry["error"]))
            continue
        print("chain %2d  %5d flops  %5d inversions (%s)  %2d lockup latches  clocks %s  tile chains %s"
              % (entry["chain"], entry["length"], entry["inversions"],
                 "odd" if entry["inversions"] % 2 else "even", entry["latches"],
                 ",".join(entry["clocks"]) or "none",
                 " ".join("%s:%d" % (path, tile_chain) for path, tile_chain in entry["segments"]) or "none"))
    print("flops: %d, on chains: %d" % (total, sum(placed.values())))

    with open(arguments.plusargs, "w") as target:
        target.write("+scan_chains=%d\n" % arguments.chains)
        for entry in result:
            target.write("+scan_length_%d=%d\n" % (entry["chain"], entry["length"]))
            target.write("+scan_invert_%d=%d\n" % (entry["chain"], entry["inversions"] % 2))
    if arguments.json:
        with open(arguments.json, "w") as target:
            json.dump(result, target, indent=1)

    for problem in problems:
        print("scan_chains: %s" % problem)
    if problems:
        print("scan_chains: FAIL, %d problems" % len(problems))
        return 1
    print("scan_chains: pass, %d chains of %s flops" % (len(result), "/".join(str(entry["length"]) for entry in result)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
