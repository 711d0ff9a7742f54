#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, tile places, pockets and bumps of the cluster
# ============================================================================
"""Print the cluster's floorplan for the layout flow.

    floorplan.py die     --lef VIEW.lef   die box, x1 y1 x2 y2 in um
    floorplan.py core    --lef VIEW.lef   core box
    floorplan.py tiles   --lef VIEW.lef   index, lower left x y, orientation
    floorplan.py pockets --lef VIEW.lef   name and box of each pocket
    floorplan.py crossings --lef VIEW.lef name and box of each channel crossing
    floorplan.py stubs   --lef VIEW.lef   box of each channel piece beyond the pockets
    floorplan.py bumps   --lef VIEW.lef   net and centre of each bump
    floorplan.py straps  --lef VIEW.lef   layer, offset, pitch, width, gap
    floorplan.py report  --lef VIEW.lef   the derivation

VIEW.lef is the top's view of the tile (tile_view.py), whose SIZE gives the
tile's box and whose M1 obstructions give the L.
"""

import argparse
import math
import re
import sys

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
# Two rows of four tiles. Channels stay under 10 um after the tiles are moved
# by up to half a track onto the routing grid. The vertical ones are 184
# sites wide and the horizontal one is 36 rows high. The core stands 8 rows
# in from the die, and the tiles sit flush with the core's edges, so no short
# rows are left beside them.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
COLUMNS = 4
ROWS = 2
CHANNEL_X = 184 * SITE_WIDTH
CHANNEL_Y = 36 * ROW_HEIGHT
MARGIN = 8 * ROW_HEIGHT

# Bumps on a 50 um grid, VDD and VSS alternating in both directions. M9 and
# M8 carry a VDD and VSS strap pair every 10 um, one pair centred under each
# bump column (M9) and bump row (M8), so each pad covers a strap of its net.
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
STRAP_WIDTH = 1.6
STRAP_GAP = 1.6
STRAP_PITCH = 10.0


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# ----------------------------------------------------------------------------
# Tile geometry from the view
# ----------------------------------------------------------------------------
def read_view(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    obs = re.search(r"\bOBS\b(.*?)\n\s*END\b", text, re.S)
    if not size or not obs:
        sys.exit(f"floorplan: no SIZE or OBS in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    rects = []
    layer = None
    for line in obs.group(1).splitlines():
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if match and layer == "M1":
            rects.append(tuple(float(v) for v in match.groups()))
    if not rects:
        sys.exit(f"floorplan: no M1 obstruction in {path}")

    def covered(x, y):
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rects)

    quadrants = {"NE": (0.75, 0.75), "NW": (0.25, 0.75), "SE": (0.75, 0.25), "SW": (0.25, 0.25)}
    free = [name for name, (fx, fy) in quadrants.items() if not covered(fx * width, fy * height)]
    if len(free) != 1:
        sys.exit(f"floorplan: the view is no L, free quadrants {free}")
    corner = free[0]
    # inner corner of the L: the edges of the obstructions nearest the middle
    xs = sorted({v for r in rects for v in (r[0], r[2]) if 0 < v < width})
    ys = sorted({v for r in rects for v in (r[1], r[3]) if 0 < v < height})
    if not xs or not ys:
        sys.exit("floorplan: no inner edge of the L in the view")
    inner_x = min(xs, key=lambda v: abs(v - width / 2))
    inner_y = min(ys, key=lambda v: abs(v - height / 2))
    return width, height, corner, inner_x, inner_y


class Plan:
    def __init__(self, view):
        self.width, self.height, self.corner, self.inner_x, self.inner_y = read_view(view)
        self.core = (MARGIN, MARGIN,
                     MARGIN + COLUMNS * self.width + (COLUMNS - 1) * CHANNEL_X,
                     MARGIN + ROWS * self.height + (ROWS - 1) * CHANNEL_Y)
        self.die = (0.0, 0.0, self.core[2] + MARGIN, self.core[3] + MARGIN)

    # The notches of the bottom row face up and those of the top row down.
    # Columns 0 and 1 have them on the right, columns 2 and 3 on the left.

    def orientation(self, index):
        row, column = divmod(index, COLUMNS)
        want = ("N" if row == 0 else "S") + ("E" if column < COLUMNS // 2 else "W")
        flip_y = want[0] != self.corner[0]
        flip_x = want[1] != self.corner[1]
        return {(False, False): "R0", (True, False): "MY",
                (False, True): "MX", (True, True): "R180"}[(flip_x, flip_y)]

    def tile(self, index):
        row, column = divmod(index, COLUMNS)
        x = self.core[0] + column * (self.width + CHANNEL_X)
        y = self.core[1] + row * (self.height + CHANNEL_Y)
        return x, y, self.orientation(index)

    def notch(self, index):
        x, y, orient = self.tile(index)
        # notch of the view in its own coordinates
        east = self.corner[1] == "E"
        north = self.corner[0] == "N"
        nx1, nx2 = (self.inner_x, self.width) if east else (0.0, self.inner_x)
        ny1, ny2 = (self.inner_y, self.height) if north else (0.0, self.inner_y)
        if orient in ("MY", "R180"):
            nx1, nx2 = self.width - nx2, self.width - nx1
        if orient in ("MX", "R180"):
            ny1, ny2 = self.height - ny2, self.height - ny1
        return (x + nx1, y + ny1, x + nx2, y + ny2)

    def pockets(self):
        def union(boxes):
            return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                    max(b[2] for b in boxes), max(b[3] for b in boxes))
        last = COLUMNS - 1
        left = union([self.notch(0), self.notch(COLUMNS)])
        right = union([self.notch(last), self.notch(COLUMNS + last)])
        centre = union([self.notch(i) for i in (1, 2, COLUMNS + 1, COLUMNS + 2)])
        # the side pockets take the vertical channel beside them too
        left = (left[0], left[1], self.tile(1)[0], left[3])
        right = (self.tile(last - 1)[0] + self.width, right[1], right[2], right[3])
        return {"left": left, "centre": centre, "right": right}

    def crossings(self):
        """Stretches of the channel between the rows that join the pockets.

        Over a tile the top has only M7, which runs vertically, so every
        wire between the centre pocket and a side pocket runs in these.
        """
        pockets = self.pockets()
        y1 = self.core[1] + self.height
        y2 = y1 + CHANNEL_Y
        return {"left": (pockets["left"][2], y1, pockets["centre"][0], y2),
                "right": (pockets["centre"][2], y1, pockets["right"][0], y2)}

    def stubs(self):
        """Pieces of the channels that lie beyond every pocket.

        They lead nowhere but to the die's edge, so cells placed there are far
        from all their neighbours.
        """
        pockets = self.pockets()
        top = pockets["centre"][3]
        bottom = pockets["centre"][1]
        found = []
        for column in range(COLUMNS - 1):
            x1 = self.tile(column)[0] + self.width
            x2 = x1 + CHANNEL_X
            found.append((x1, self.core[1], x2, bottom))
            found.append((x1, top, x2, self.core[3]))
        y1 = self.core[1] + self.height
        y2 = y1 + CHANNEL_Y
        found.append((self.core[0], y1, pockets["left"][0], y2))
        found.append((pockets["right"][2], y1, self.core[2], y2))
        return [box for box in found if box[2] > box[0] and box[3] > box[1]]

    def bumps(self):
        die_w, die_h = self.die[2], self.die[3]
        columns = int(die_w // BUMP_PITCH)
        rows = int(die_h // BUMP_PITCH)
        x0 = (die_w - (columns - 1) * BUMP_PITCH) / 2
        y0 = (die_h - (rows - 1) * BUMP_PITCH) / 2
        found = []
        for j in range(rows):
            for i in range(columns):
                net = "VDD" if (i + j) % 2 == 0 else "VSS"
                found.append((net, x0 + i * BUMP_PITCH, y0 + j * BUMP_PITCH))
        return found

    def strap_offsets(self):
        """Offsets from the core of the centre of the first strap on M9 and M8.

        The grid puts a strap's centre line at the offset, and the pair's
        second strap one width and gap further, so a pair is centred on a
        bump when its first strap sits half of width plus gap before it.
        """
        bumps = self.bumps()
        first_x = min(x for _, x, _ in bumps)
        first_y = min(y for _, _, y in bumps)
        half_pair = (STRAP_WIDTH + STRAP_GAP) / 2
        m9 = (first_x - self.core[0] - half_pair) % STRAP_PITCH
        m8 = (first_y - self.core[1] - half_pair) % STRAP_PITCH
        return {"M9": m9, "M8": m8}


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("what", choices=["die", "core", "tiles", "pockets", "crossings", "stubs", "bumps", "straps", "report"])
    parser.add_argument("--lef", required=True, help="the top's view of the tile")
    args = parser.parse_args(argv[1:])
    plan = Plan(args.lef)

    if args.what == "die":
        print(" ".join(number(v) for v in plan.die))
    elif args.what == "core":
        print(" ".join(number(v) for v in plan.core))
    elif args.what == "tiles":
        for index in range(ROWS * COLUMNS):
            x, y, orient = plan.tile(index)
            print(index, number(x), number(y), orient)
    elif args.what == "pockets":
        for name, box in plan.pockets().items():
            print(name, " ".join(number(v) for v in box))
    elif args.what == "crossings":
        for name, box in plan.crossings().items():
            print(name, " ".join(number(v) for v in box))
    elif args.what == "stubs":
        for box in plan.stubs():
            print(" ".join(number(v) for v in box))
    elif args.what == "bumps":
        for net, x, y in plan.bumps():
            print(net, number(x), number(y))
    elif args.what == "straps":
        for layer, offset in plan.strap_offsets().items():
            print(layer, number(offset), number(STRAP_PITCH), number(STRAP_WIDTH), number(STRAP_GAP))
    else:
        die_w, die_h = plan.die[2], plan.die[3]
        print(f"tile box                   {plan.width:8.3f} x {plan.height:.3f} um, notch {plan.corner} in R0")
        print(f"channels                   {CHANNEL_X:8.3f} um between columns, {CHANNEL_Y:.3f} um between rows")
        print(f"margin, die to core        {MARGIN:8.3f} um")
        print(f"die                        {die_w:8.3f} x {die_h:.3f} um")
        for name, box in plan.pockets().items():
            print(f"pocket {name:<19} {box[2] - box[0]:8.3f} x {box[3] - box[1]:.3f} um")
        bumps = plan.bumps()
        print(f"bumps                      {len(bumps):8d} on a {BUMP_PITCH:g} um grid")


if __name__ == "__main__":
    main(sys.argv)
