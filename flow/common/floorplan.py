#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline of the L-shaped tile
# ============================================================================
"""Print the tile's outline for the layout flow.

    floorplan.py die      die polygon, x y pairs in um
    floorplan.py core     core polygon, x y pairs in um
    floorplan.py notch    notch box, x1 y1 x2 y2 in um
    floorplan.py report   the derivation of the side
"""

import math
import sys

# ----------------------------------------------------------------------------
# Side of the bounding box
# ----------------------------------------------------------------------------
# The outline is frozen with the RTL. The routed tile of run tile-route-4
# (CONTEXTS = 12, outline 113.94 um) holds 5421.7 um2 of standard cells,
# without fill and taps, which is 55.7% of its L. The L is three quarters of
# its W x W bounding box, so at the specification's 58%
#
#     L area = 5421.7 / 0.58        = 9347.8 um2
#     W      = sqrt(9347.8 * 4 / 3) = 111.64 um
#
# rounded up to 111.78 um, a whole number of row pairs, so that the notch
# edges fall on a row boundary and a site boundary. Cell area moves little
# with the outline at this size, so the routed tile lands near 58%.
ROUTED_CELL_AREA = 5421.7
UTILIZATION = 0.58

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
GRID = 2 * ROW_HEIGHT

# Rows stop two rows inside the outline, so that no rail end reaches the edge
# (the grid would make it a supply pin) and no cell of the tile abuts one of
# the top's in the notch or a channel.
MARGIN = 2 * ROW_HEIGHT


def side():
    cells = ROUTED_CELL_AREA
    l_area = cells / UTILIZATION
    exact = math.sqrt(l_area * 4 / 3)
    return cells, l_area, exact, math.ceil(exact / GRID - 1e-9) * GRID


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The notch is the upper right quadrant. Row 0 sits in the lower right
# quadrant beside the notch's lower edge, row 1 in the lower left corner
# quadrant, and row 2 in the upper left quadrant beside the notch's left edge.
def outline(width):
    half = width / 2
    die = [(0, 0), (width, 0), (width, half), (half, half), (half, width), (0, width)]
    notch = (half, half, width, width)
    return die, notch


def inset(width, margin):
    low, high, half = margin, width - margin, width / 2 - margin
    return [(low, low), (high, low), (high, half), (half, half), (half, high), (low, high)]


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main(argv):
    if len(argv) != 2 or argv[1] not in ("die", "core", "notch", "report"):
        sys.exit(__doc__)
    cells, l_area, exact, width = side()
    die, notch = outline(width)
    if argv[1] == "die":
        print(" ".join(f"{number(x)} {number(y)}" for x, y in die))
    elif argv[1] == "core":
        print(" ".join(f"{number(x)} {number(y)}" for x, y in inset(width, MARGIN)))
    elif argv[1] == "notch":
        print(" ".join(number(v) for v in notch))
    else:
        print(f"cells of the routed tile     {cells:9.1f} um2")
        print(f"area of the L at {UTILIZATION:.0%}       {l_area:9.1f} um2")
        print(f"side, exact                  {exact:9.3f} um")
        print(f"side, on the row grid        {width:9.3f} um")
        print(f"area of the L                {0.75 * width * width:9.1f} um2")


if __name__ == "__main__":
    main(sys.argv)
