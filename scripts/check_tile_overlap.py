#!/usr/bin/env python3
# ============================================================================
# check_tile_overlap.py : placement of the tiles' Ls in the top
# ============================================================================
"""Check the L of every tile in a placed or routed top.

    check_tile_overlap.py --def TOP.def --view TILE_VIEW.lef --lef-dir DIR

The tile is an L whose notch holds the top's own cells, so a cell may lie
inside a tile's bounding box but never on the L. Likewise one tile's
bounding box may reach into another's notch, but the two Ls must not
overlap, and every L must lie inside the die. The L is the tile view's M1
obstruction, which covers exactly the L. Cell sizes come from the LEF files
in DIR. Exits 1 on any of the three faults, on a cell of unknown size, on a
die that is not a rectangle, and when no tile or no cell is found.
"""

import argparse
import glob
import re
import sys

# um, so shapes that only touch are clear
EPSILON = 1e-6


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_view(path):
    text = open(path).read()
    name = re.search(r"MACRO\s+(\S+)", text).group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    obs = re.search(r"\bOBS\b(.*?)\n\s*END\b", text, re.S)
    if not size or not obs:
        sys.exit(f"check_tile_overlap: no SIZE or OBS in {path}")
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
        sys.exit(f"check_tile_overlap: no M1 obstruction in {path}")
    return name, (float(size.group(1)), float(size.group(2))), rects


def placed(rect, origin, orient, size):
    """A rectangle of the view in die coordinates."""
    x1, y1, x2, y2 = rect
    width, height = size
    ox, oy = origin
    if orient in ("N", "R0"):
        box = (x1, y1, x2, y2)
    elif orient in ("FS", "MX"):
        box = (x1, height - y2, x2, height - y1)
    elif orient in ("FN", "MY"):
        box = (width - x2, y1, width - x1, y2)
    elif orient in ("S", "R180"):
        box = (width - x2, height - y2, width - x1, height - y1)
    else:
        sys.exit(f"check_tile_overlap: orientation {orient} is not handled")
    return (ox + box[0], oy + box[1], ox + box[2], oy + box[3])


def read_die(text, units):
    area = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not area:
        sys.exit("check_tile_overlap: no DIEAREA in the DEF")
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    rectangle = len(points) == 2 or (len(points) == 4 and len(xs) == 2 and len(ys) == 2)
    if not rectangle or len(xs) != 2 or len(ys) != 2:
        sys.exit(f"check_tile_overlap: the die is not a rectangle: {points}")
    return (xs[0], ys[0], xs[1], ys[1])


def overlap(first, second):
    return (first[2] > second[0] + EPSILON and first[0] < second[2] - EPSILON
            and first[3] > second[1] + EPSILON and first[1] < second[3] - EPSILON)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--view", required=True, help="the top's view of the tile")
    parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell LEF files")
    args = parser.parse_args()

    tile_name, tile_size, l_rects = read_view(args.view)
    sizes = read_sizes(glob.glob(f"{args.lef_dir}/*.lef"))
    if not sizes:
        sys.exit(f"check_tile_overlap: no cell sizes in {args.lef_dir}")

    text = open(args.def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        sys.exit("check_tile_overlap: no UNITS in the DEF")
    units = float(units.group(1))
    die = read_die(text, units)
    body = re.search(r"\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not body:
        sys.exit("check_tile_overlap: no COMPONENTS in the DEF")
    declared = int(body.group(1))
    entries = re.findall(r"-\s+(\S+)\s+(\S+)(.*?);", body.group(2), re.S)
    if len(entries) != declared:
        sys.exit(f"check_tile_overlap: {len(entries)} components read of {declared}")

    l_boxes = []
    cells = []
    unknown = set()
    for name, master, rest in entries:
        match = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not match:
            sys.exit(f"check_tile_overlap: {name} is not placed")
        origin = (int(match.group(1)) / units, int(match.group(2)) / units)
        orient = match.group(3)
        if master == tile_name:
            for rect in l_rects:
                l_boxes.append((name, placed(rect, origin, orient, tile_size)))
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        cells.append((name, (origin[0], origin[1], origin[0] + width, origin[1] + height)))

    if unknown:
        sys.exit(f"check_tile_overlap: no size for {sorted(unknown)[:5]}")
    tiles = len({name for name, _ in l_boxes})
    if tiles == 0 or not cells:
        sys.exit(f"check_tile_overlap: {tiles} tiles and {len(cells)} cells found")

    # cells sorted by x, so that each L box meets only the cells in its span
    cells.sort(key=lambda item: item[1][0])
    starts = [box[0] for _, box in cells]
    widest = max(box[2] - box[0] for _, box in cells)
    overlaps = []
    for tile, box in l_boxes:
        x1 = box[0]
        x2 = box[2]
        low = 0
        high = len(cells)
        while low < high:
            middle = (low + high) // 2
            if starts[middle] < x1 - widest:
                low = middle + 1
            else:
                high = middle
        for index in range(low, len(cells)):
            name, cell = cells[index]
            if cell[0] >= x2:
                break
            if overlap(cell, box):
                overlaps.append((tile, name))

    # Ls against each other, tile by tile
    tile_names = sorted({name for name, _ in l_boxes})
    l_overlaps = []
    for index, first in enumerate(tile_names):
        for second in tile_names[index + 1:]:
            first_boxes = [box for name, box in l_boxes if name == first]
            second_boxes = [box for name, box in l_boxes if name == second]
            if any(overlap(a, b) for a in first_boxes for b in second_boxes):
                l_overlaps.append((first, second))

    # Ls against the die edge
    dx1, dy1, dx2, dy2 = die
    outside = {}
    for tile, (x1, y1, x2, y2) in l_boxes:
        past = max(dx1 - x1, dy1 - y1, x2 - dx2, y2 - dy2)
        if past > EPSILON:
            outside[tile] = max(past, outside.get(tile, 0.0))

    print(f"FIGURE tiles {tiles}")
    print(f"FIGURE cells_checked {len(cells)}")
    print(f"FIGURE cells_on_an_l {len(overlaps)}")
    print(f"FIGURE l_overlaps {len(l_overlaps)}")
    print(f"FIGURE ls_outside_die {len(outside)}")
    for tile, name in overlaps[:10]:
        print(f"overlap: {name} lies on the L of {tile}")
    for first, second in l_overlaps:
        print(f"overlap: the L of {first} overlaps the L of {second}")
    for tile, past in sorted(outside.items()):
        print(f"outside: the L of {tile} lies {past:.3f} um past the die edge")
    if overlaps or l_overlaps or outside:
        print("check_tile_overlap: FAIL")
        sys.exit(1)
    print("check_tile_overlap: pass")


if __name__ == "__main__":
    main()
