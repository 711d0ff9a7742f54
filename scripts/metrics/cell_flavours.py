#!/usr/bin/env python3
# ============================================================================
# cell_flavours.py : SLVT share of the standard cells
# ============================================================================
"""Count the standard cells of a routed netlist by threshold flavour, leaving
out taps, fill and decap, and hold the SLVT share to its limit.

    cell_flavours.py --top drp_tile --name tile --def 6_final.def NETLIST.v [...]

A top and its partitions are counted as one flat design, or the top alone
when a partition is named by --macro and its netlist is left out. Each --def (PATH or
PATH*COPIES) adds the standard cells of a layout, and their sum must equal
the netlist's count, so that netlist and layout come from one run. Exits 1
when the share is over the limit, and 2 when a file can't be read or the
counts disagree.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout                                                    # noqa: E402
import netlist                                                   # noqa: E402

LIMIT_PCT = 35.0

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"cell_flavours: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--def", dest="layouts", action="append", default=[])
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        cells = layout.kit_lef(args.flow_home)
        flat = netlist.Flat(netlist.read(args.netlists), args.top)
    except (OSError, netlist.NetlistError, layout.LayoutError) as error:
        fail(str(error))

    # Netlist
    flavours = collections.Counter()
    for leaf in flat.leaves:
        cell = cells.get(leaf.master)
        if leaf.master in args.macro:
            continue
        if cell is None:
            fail(f"{leaf.name}: cell {leaf.master} is in no LEF")
        if cell.physical:
            continue
        match = FLAVOUR.search(leaf.master)
        if not match:
            fail(f"{leaf.name}: no flavour in the name {leaf.master}")
        flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        fail("no standard cells found")

    # Layouts
    placed = 0
    for entry in args.layouts:
        path, _, copies = entry.partition("*")
        try:
            design = layout.read_def(path)
        except (OSError, layout.LayoutError) as error:
            fail(str(error))
        count = 0
        for _, master in design.components:
            cell = cells.get(master)
            if cell is not None and not cell.physical:
                count += 1
        print(f"{path}: {count} standard cells" + (f", {copies} copies" if copies else ""))
        placed += count * int(copies or 1)
    if args.layouts and placed != total:
        fail(f"the layouts hold {placed} standard cells, the netlists {total}")

    slvt = flavours["SL"]
    share = 100.0 * slvt / total
    print("cells by flavour: " + ", ".join(f"{key} {flavours[key]}" for key in sorted(flavours)))
    print(f"FIGURE {args.name}_cells {total}")
    print(f"FIGURE {args.name}_slvt_cells {slvt}")
    print(f"FIGURE {args.name}_slvt_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"MISS {args.name}_slvt_pct {share:.2f} above {LIMIT_PCT:.0f}")
        sys.exit(1)
    print(f"PASS {args.name}_slvt_pct at most {LIMIT_PCT:.0f}")


if __name__ == "__main__":
    main()
