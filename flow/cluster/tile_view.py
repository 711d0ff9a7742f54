#!/usr/bin/env python3
# ============================================================================
# tile_view.py : the top's placement view of the L-shaped tile
# ============================================================================
"""Write the tile's LEF as the cluster top places it.

    tile_view.py --lef TILE.lef --def TILE.def --top-layer M6 -o VIEW.lef [--block]

The placers treat a block as its bounding box, and an abstract may obstruct
the notch, or leave gaps over the L that the tile's own wiring fills later.
The view keeps size and pins, declares the macro CLASS COVER, so that the
placers leave its outline to the floorplan's blockages, and obstructs each
routing layer up to the tile's top one over the whole L and nowhere else;
above it the top routes M7 and lays its supply straps. On a pin's layer the
obstruction leaves a window from the pin to the notch, so that the pin is
reached from the notch without crossing it. Other layers are clipped to the
L, and the abstract's own OVERLAP shapes are dropped. The notch is taken
from the die polygon of the tile's DEF.

A window is wider than its pin by three minimum spacings of its layer on
every side, which takes in the neighbouring tracks beside the pin. With one
or two spacings the router found no access point on any tile pin, with
three it found one on every pin. Only the pin's own track leads from the
pin to the notch, so the top's wiring there lies on the tile's pin track.

With --block the view keeps CLASS BLOCK. The sign-off of the routed top
reads that copy, because it counts a cover as no macro and then finds no
tile to take power and timing from. That copy also states the L as
obstructions on the OVERLAP layer, the rectangles that make up the L and
nothing over the notch, which is how LEF gives a rectilinear block its
outline. It is read with the technology LEF that overlap_tech.py writes,
which declares that layer; the kit's own declares none, and a reader of it
drops those shapes.
"""

import argparse
import re
import sys

ROUTING_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# minimum spacing of each routing layer in the kit, in um
SPACING = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
           "M6": 0.032, "M7": 0.032}


# ----------------------------------------------------------------------------
# Notch from the tile's die polygon
# ----------------------------------------------------------------------------
def die_polygon(def_path):
    text = open(def_path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    if not units or not area:
        sys.exit(f"tile_view: no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    points = [(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    return points


def notch_box(points):
    """The box of the bounding box that lies outside the L."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        sys.exit(f"tile_view: the die is no L: {points}")
    inner = [(x, y) for x, y in points if x == xs[1] and y == ys[1]]
    if not inner:
        sys.exit(f"tile_view: the L has no inner corner: {points}")
    corners = [(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])]
    missing = [corner for corner in corners if corner not in points]
    if len(missing) != 1:
        sys.exit(f"tile_view: the L does not lack one corner: {points}")
    (cx, cy), (mx, my) = inner[0], missing[0]
    return (min(cx, mx), min(cy, my), max(cx, mx), max(cy, my))


# ----------------------------------------------------------------------------
# Obstructions of the L
# ----------------------------------------------------------------------------
def subtract(rect, hole):
    """rect minus hole, as up to four rectangles."""
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = hole
    if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
        return [rect]
    pieces = []
    if hy1 > y1:
        pieces.append((x1, y1, x2, hy1))
    if hy2 < y2:
        pieces.append((x1, hy2, x2, y2))
    low, high = max(y1, hy1), min(y2, hy2)
    if hx1 > x1:
        pieces.append((x1, low, hx1, high))
    if hx2 < x2:
        pieces.append((hx2, low, x2, high))
    return pieces


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def clip(rect, box):
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    clipped = (max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2))
    return clipped if clipped[0] < clipped[2] and clipped[1] < clipped[3] else None


def pin_windows(lines, notch):
    """{layer: [box]} from each signal pin's shapes to the notch's edge."""
    nx1, ny1, nx2, ny2 = notch
    windows = {}
    pin = None
    use = None
    layer = None
    for line in lines:
        stripped = line.strip()
        match = re.match(r"PIN\s+(\S+)", stripped)
        if match:
            pin, use, layer = match.group(1), "SIGNAL", None
            continue
        if pin is None:
            continue
        if stripped.startswith("END " + pin):
            pin = None
            continue
        match = re.match(r"USE\s+(\S+)\s*;", stripped)
        if match:
            use = match.group(1)
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", stripped)
        if match and use not in ("POWER", "GROUND"):
            x1, y1, x2, y2 = (float(v) for v in match.groups())
            if ny1 <= y1 and y2 <= ny2:
                if x2 <= nx1:
                    x2 = nx1
                elif x1 >= nx2:
                    x1 = nx2
            if nx1 <= x1 and x2 <= nx2:
                if y2 <= ny1:
                    y2 = ny1
                elif y1 >= ny2:
                    y1 = ny2
            if layer not in SPACING:
                sys.exit(f"tile_view: pin {pin} on {layer}, a layer without a known spacing")
            margin = 3 * SPACING[layer]
            windows.setdefault(layer, []).append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return windows


def l_boxes(size, notch):
    return subtract((0.0, 0.0) + size, notch)


def rewrite_obstructions(lines, size, notch, top_layer, windows, overlap):
    """Replace the OBS block: routing layers by the L, others clipped to it,
    and with overlap the L on the OVERLAP layer."""
    top_index = ROUTING_ORDER.index(top_layer)
    routing = ROUTING_ORDER[: top_index + 1]
    out = []
    inside = False
    layer = None
    kept = 0
    others = []
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            inside = True
            continue
        if inside and stripped == "END":
            inside = False
            out.append("  OBS\n")
            if overlap:
                out.append("    LAYER OVERLAP ;\n")
                for piece in l_boxes(size, notch):
                    out.append("     RECT " + " ".join(number(v) for v in piece) + " ;\n")
            for name in routing:
                out.append(f"    LAYER {name} ;\n")
                pieces = l_boxes(size, notch)
                for window in windows.get(name, []):
                    pieces = [part for piece in pieces for part in subtract(piece, window)]
                for piece in pieces:
                    out.append("     RECT " + " ".join(number(v) for v in piece) + " ;\n")
                    kept += 1
            out.extend(others)
            out.append("  END\n")
            continue
        if not inside:
            out.append(line)
            continue
        match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
        if match:
            layer = match.group(1)
            if layer in ROUTING_ORDER or layer == "OVERLAP":
                layer = None
            else:
                others.append(f"    LAYER {layer} ;\n")
            continue
        match = re.match(r"RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", stripped)
        if match:
            if layer is None:
                continue
            rect = clip(tuple(float(v) for v in match.groups()), (0.0, 0.0) + size)
            if rect is None:
                continue
            for piece in subtract(rect, notch):
                others.append("     RECT " + " ".join(number(v) for v in piece) + " ;\n")
            continue
        if layer is not None or not stripped.startswith(("LAYER", "RECT")):
            sys.exit(f"tile_view: unexpected obstruction statement: {stripped}")
    return out, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="abstract of the tile")
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the tile, for its die polygon")
    parser.add_argument("--top-layer", default="M6", help="the tile's top routing layer")
    parser.add_argument("--block", action="store_true",
                        help="keep CLASS BLOCK, for the sign-off of the routed top, which must see the tile as a macro")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    notch = notch_box(die_polygon(args.def_path))
    lines = open(args.lef).readlines()

    macros = [line for line in lines if re.match(r"\s*MACRO\s+\S+", line)]
    if len(macros) != 1:
        sys.exit(f"tile_view: {args.lef} holds {len(macros)} macros, not one")
    classes = [i for i, line in enumerate(lines) if re.match(r"\s*CLASS\s+BLOCK\b", line)]
    if len(classes) != 1:
        sys.exit(f"tile_view: {args.lef} has no single CLASS BLOCK line")
    indent = lines[classes[0]][: len(lines[classes[0]]) - len(lines[classes[0]].lstrip())]
    lines[classes[0]] = indent + ("CLASS BLOCK ;\n" if args.block else "CLASS COVER ;\n")

    size = [re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines]
    size = [match for match in size if match]
    if len(size) != 1:
        sys.exit(f"tile_view: {args.lef} has no single SIZE line")
    size = (float(size[0].group(1)), float(size[0].group(2)))

    windows = pin_windows(lines, notch)
    out, kept = rewrite_obstructions(lines, size, notch, args.top_layer, windows, args.block)
    if kept == 0:
        sys.exit(f"tile_view: no obstruction of the L is left in {args.lef}")

    with open(args.output, "w") as handle:
        handle.write("# generated by flow/cluster/tile_view.py from " + args.lef + "\n")
        handle.writelines(out)
    opened = sum(len(boxes) for boxes in windows.values())
    print(f"tile_view: notch {' '.join(number(v) for v in notch)}, {kept} obstruction shapes, "
          f"{opened} pin windows, none above {args.top_layer}"
          + (f", the L as {len(l_boxes(size, notch))} OVERLAP rectangles" if args.block else ""))


if __name__ == "__main__":
    main()
