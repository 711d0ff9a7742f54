#!/usr/bin/env python3
# ============================================================================
# utilization.py : standard-cell utilization of the tile's L
# ============================================================================
"""Standard-cell area without fill, taps and decap over the area of the L,
which is the die's bounding box less the notch.

    utilization.py --def 6_final.def --notch "X1 Y1 X2 Y2" --name tile

Exits 1 when the utilization lies outside the target band, and 2 when a file
can't be read or the DEF's outline is not the L of the notch given.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import layout                                                    # noqa: E402

TARGET_PCT = 58.0

# One row pair (0.54 um) on the side of the bounding box moves utilization by
# about 0.55 points at this size, so the outline can't bring it closer.
TOLERANCE_PCT = 0.6


def fail(message):
    print(f"utilization: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--notch", required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--name", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    args = parser.parse_args()

    try:
        cells = layout.kit_lef(args.flow_home)
        design = layout.read_def(args.layout)
        x1, y1, x2, y2 = (float(value) for value in args.notch.split())
    except (OSError, ValueError, layout.LayoutError) as error:
        fail(str(error))

    # Outline
    units = design.units
    xs = [x for x, _ in design.die]
    ys = [y for _, y in design.die]
    box = (max(xs) - min(xs)) * (max(ys) - min(ys)) / units ** 2
    notch = (x2 - x1) * (y2 - y1)
    if notch <= 0 or notch >= box:
        fail(f"notch {args.notch} does not fit the die")
    l_area = box - notch
    die_area = layout.polygon_area(design.die) / units ** 2
    if len(design.die) > 2 and abs(die_area - l_area) > 0.001 * l_area:
        fail(f"the DEF's die is {die_area:.1f} um2, the L of the notch {l_area:.1f} um2")

    # Cells
    area = 0.0
    count = 0
    for name, master in design.components:
        cell = cells.get(master)
        if cell is None:
            fail(f"{name}: cell {master} is in no LEF")
        if cell.physical:
            continue
        area += cell.area
        count += 1
    if count == 0:
        fail("no standard cells in the DEF")

    share = 100.0 * area / l_area
    print(f"{count} standard cells, {area:.1f} um2; L {l_area:.1f} um2 "
          f"(box {box:.1f} um2, notch {notch:.1f} um2)")
    print(f"FIGURE {args.name}_cell_area_um2 {area:.1f}")
    print(f"FIGURE {args.name}_l_area_um2 {l_area:.1f}")
    print(f"FIGURE {args.name}_utilization_pct {share:.2f}")
    if abs(share - TARGET_PCT) > TOLERANCE_PCT:
        print(f"MISS {args.name}_utilization_pct {share:.2f} outside "
              f"{TARGET_PCT:.1f} +- {TOLERANCE_PCT:.1f}")
        sys.exit(1)
    print(f"PASS {args.name}_utilization_pct within {TARGET_PCT:.1f} +- {TOLERANCE_PCT:.1f}")


if __name__ == "__main__":
    main()
