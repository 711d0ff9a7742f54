#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed tile against its floorplan and scan targets
# ============================================================================
"""Hold a placed tile (DEF) and the layout settings to the floorplan and scan
targets. Exits 0 only if every check passes; a file that can't be read, or a
line that can't be parsed, fails.

    check_floorplan.py --def placed.def --config flow/tile/config.mk --lef LEF_DIR
"""

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The routed tile must fill 58% of the L. Placement comes before the clock
# tree and repair, which add up to a quarter of the area, so a placed tile
# must lie between 58% / 1.25 and 58%.
UTILIZATION_MAX = 58.0
UTILIZATION_MIN = 58.0 / 1.25
TOP_LAYER = "M6"
SUPPLY_PIN_LAYER = "M6"
SCAN_CHAINS = 4
EDGE_REACH_UM = 1.0
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
NOT_CELL_AREA = re.compile(r"^(FILLER|DECAP|TAPCELL)")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: cell sizes and classes, layer widths
# ----------------------------------------------------------------------------
def read_lef(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {folder}")
    cells, widths = {}, {}
    for path in files:
        macro = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"size": None, "class": ""}
            elif words[0] == "LAYER" and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif macro and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and not cells[macro]["class"]:
                cells[macro]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif layer and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    return cells, widths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def statements(text):
    """The statements of a section, each up to its closing semicolon."""
    for part in re.split(r";\s*(?=-|\Z|END)", text):
        part = part.strip()
        if part.startswith("-"):
            yield part


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return match.group(1)


def points(text):
    return [tuple(p) for p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", text)]


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"no DEF at {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        raise CheckError("DEF lacks UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"scale": scale,
              "die": [(int(x) / scale, int(y) / scale) for x, y in points(die.group(1))],
              "components": [], "pins": [], "nets": {}, "wires": [], "special": []}

    for item in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)"
                         r"(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", item, re.S)
        if not match:
            raise CheckError(f"unparsed component: {item[:80]}")
        name, master, status, x, y, orient = match.groups()
        if status == "UNPLACED":
            raise CheckError(f"component {name} is unplaced")
        design["components"].append((name, master, int(x) / scale, int(y) / scale, orient))

    for item in statements(section(text, "PINS")):
        name = item.split()[1]
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                            r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if not place or not shapes:
            raise CheckError(f"pin {name} has no placed shape")
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise CheckError(f"pin {name} has orientation {orient}")
        for layer, x1, y1, x2, y2 in shapes:
            box = ((px + int(x1)) / scale, (py + int(y1)) / scale,
                   (px + int(x2)) / scale, (py + int(y2)) / scale)
            design["pins"].append((name, net.group(1) if net else name,
                                   use.group(1) if use else "SIGNAL", layer, box))

    for item in statements(section(text, "NETS")):
        words = item.split()
        name = words[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])
        design["nets"][name] = connections
        for layer, path in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+((?:\([^)]*\)\s*\S*\s*)+)", item):
            design["wires"].append((name, layer, None, path))

    special = section(text, "SPECIALNETS")
    for item in statements(special):
        name = item.split()[1]
        for layer, width, path in re.findall(
                r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+\S+\s+\S+)*\s+((?:\([^)]*\)\s*)+\S*)", item):
            design["special"].append((name, layer, int(width) / scale, path))
    return design


def path_boxes(path, width, scale, extend):
    """Boxes of a DEF path; a via (a point with a name) is taken as a point."""
    boxes, last = [], None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
        x = last[0] if x == "*" else int(x) / scale
        y = last[1] if y == "*" else int(y) / scale
        if last is not None:
            half = width / 2
            end = half if extend else 0.0
            x1, x2 = sorted((last[0], x))
            y1, y2 = sorted((last[1], y))
            if y1 == y2:
                boxes.append((x1 - end, y1 - half, x2 + end, y2 + half))
            else:
                boxes.append((x1 - half, y1 - end, x2 + half, y2 + end))
        last = (x, y)
    if len(boxes) == 0 and last is not None:
        boxes.append((last[0], last[1], last[0], last[1]))
    return boxes


# ----------------------------------------------------------------------------
# Geometry of the L
# ----------------------------------------------------------------------------
def l_shape(die):
    if len(die) != 6:
        raise CheckError(f"die has {len(die)} vertices, an L has 6")
    xs, ys = sorted({x for x, _ in die}), sorted({y for _, y in die})
    if len(xs) != 3 or len(ys) != 3:
        raise CheckError("die is no L")
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    corners = {(x, y) for x in (xs[0], xs[2]) for y in (ys[0], ys[2])}
    missing = corners - set(die)
    inner = [v for v in die if v[0] == xs[1] and v[1] == ys[1]]
    if len(missing) != 1 or len(inner) != 1:
        raise CheckError("die is no L with one notch")
    (notch_x, notch_y), (corner_x, corner_y) = missing.pop(), inner[0]
    notch = (min(notch_x, corner_x), min(notch_y, corner_y),
             max(notch_x, corner_x), max(notch_y, corner_y))
    area = width * height - (notch[2] - notch[0]) * (notch[3] - notch[1])
    return {"width": width, "height": height, "notch": notch, "corner": (corner_x, corner_y),
            "area": area, "far": (notch_x, notch_y)}


def overlaps(box, other, margin=1e-6):
    return (box[0] < other[2] - margin and box[2] > other[0] + margin
            and box[1] < other[3] - margin and box[3] > other[1] + margin)


def component_box(x, y, orient, size):
    w, h = size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return (x, y, x + w, y + h)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def read_config(path):
    if not os.path.isfile(path):
        raise CheckError(f"no config at {path}")
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_outline(shape):
    notch_width = shape["notch"][2] - shape["notch"][0]
    notch_height = shape["notch"][3] - shape["notch"][1]
    ok = (abs(shape["width"] - shape["height"]) < 1e-6
          and abs(notch_width - shape["width"] / 2) < 1e-6
          and abs(notch_height - shape["height"] / 2) < 1e-6)
    return ok, f"W x H = {shape['width']:.3f} x {shape['height']:.3f} um, " \
               f"notch {notch_width:.3f} x {notch_height:.3f} um"


def check_utilization(design, shape, cells):
    area = 0.0
    for name, master, x, y, orient in design["components"]:
        if master not in cells or cells[master]["size"] is None:
            raise CheckError(f"no LEF size for {master}")
        kind = cells[master]["class"]
        if kind != "CORE" or NOT_CELL_AREA.match(master):
            continue
        w, h = cells[master]["size"]
        area += w * h
    percent = 100.0 * area / shape["area"]
    ok = UTILIZATION_MIN <= percent <= UTILIZATION_MAX
    return ok, f"{area:.1f} um2 of cells in {shape['area']:.1f} um2, {percent:.1f}% " \
               f"(bounds {UTILIZATION_MIN:.1f} to {UTILIZATION_MAX:.1f}%)"


def check_notch(design, shape, cells, widths):
    notch, found = shape["notch"], []
    for name, master, x, y, orient in design["components"]:
        if overlaps(component_box(x, y, orient, cells[master]["size"]), notch):
            found.append(f"cell {name}")
    for name, layer, width, path in design["special"]:
        for box in path_boxes(path, width, design["scale"], extend=False):
            if overlaps(box, notch) or (box[0] == box[2] and overlaps(
                    (box[0] - 1e-3, box[1] - 1e-3, box[2] + 1e-3, box[3] + 1e-3), notch, 0)):
                found.append(f"{layer} shape of {name}")
    for name, layer, _, path in design["wires"]:
        for box in path_boxes(path, widths.get(layer, 0.0), design["scale"], extend=True):
            if overlaps(box, notch):
                found.append(f"{layer} wire of {name}")
    for name, _, _, layer, box in design["pins"]:
        if overlaps(box, notch):
            found.append(f"pin {name}")
    return not found, f"{len(found)} objects in the notch" + (f", first {found[:5]}" if found else "")


def check_pins(design, shape):
    cx, cy = shape["corner"]
    fx, fy = shape["far"]
    across_x = (min(cx, fx), max(cx, fx))   # edge at y = cy
    across_y = (min(cy, fy), max(cy, fy))   # edge at x = cx
    side, stray = {}, []
    for name, _, use, layer, box in design["pins"]:
        if use in ("POWER", "GROUND"):
            continue
        mid_x, mid_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        near_x_edge = across_x[0] <= mid_x <= across_x[1] and abs(mid_y - cy) <= EDGE_REACH_UM
        near_y_edge = across_y[0] <= mid_y <= across_y[1] and abs(mid_x - cx) <= EDGE_REACH_UM
        if near_x_edge:
            side[name] = "x"
        elif near_y_edge:
            side[name] = "y"
        else:
            stray.append(name)
    inputs = {side.get(n) for n in side if n.startswith("in_")}
    outputs = {side.get(n) for n in side if n.startswith("out_")}
    grouped = len(inputs) == 1 and len(outputs) == 1 and inputs != outputs
    ok = not stray and grouped
    return ok, f"{len(side)} signal pins on the two inner edges, {len(stray)} elsewhere" \
               + (f" ({stray[:5]})" if stray else "") \
               + ("" if grouped else ", input and output links not each on one edge of its own")


def check_layers(design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    problems = []
    if top != TOP_LAYER:
        problems.append(f"MAX_ROUTING_LAYER is {top}")
    limit = LAYER_ORDER.index(TOP_LAYER)
    for name, layer, _, _ in design["wires"] + design["special"]:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > limit:
            problems.append(f"{layer} wire of {name}")
    for name, _, use, layer, _ in design["pins"]:
        if LAYER_ORDER.index(layer) > limit:
            problems.append(f"pin {name} on {layer}")
        if use in ("POWER", "GROUND") and layer != SUPPLY_PIN_LAYER:
            problems.append(f"supply pin {name} on {layer}")
    supply_pins = sum(1 for p in design["pins"] if p[2] in ("POWER", "GROUND"))
    if supply_pins == 0:
        problems.append("no supply pins")
    return not problems, f"signal layers up to {top}, {supply_pins} supply pin shapes" \
                         + (f"; {problems[:5]}" if problems else "")


def check_scan(design, settings):
    problems = []
    chains_setting = settings.get("SCAN_CHAINS")
    if chains_setting != str(SCAN_CHAINS):
        problems.append(f"SCAN_CHAINS is {chains_setting}")
    masters = {name: master for name, master, *_ in design["components"]}
    flops = {name for name, master in masters.items() if SEQUENTIAL.match(master)}
    plain = sorted(name for name in flops if not SCAN_FLOP.match(masters[name]))
    if plain:
        problems.append(f"{len(plain)} flops without scan, such as {plain[0]}")

    # the nets that each component pin and port sits on
    net_of, readers = {}, {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            readers.setdefault(net, []).append((owner, pin))

    def next_hop(net):
        """The next scan flop, or a scan output, that the net reaches directly
        or through buffers and inverters (breadth first, a few levels)."""
        frontier, seen = [net], set()
        for _ in range(6):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for owner, pin in readers.get(current, []):
                    if owner == "PIN" and pin.startswith("scan_out"):
                        return ("port", pin)
                    if owner in masters and SCAN_FLOP.match(masters[owner]) and pin == "SI":
                        return ("flop", owner)
                for owner, pin in readers.get(current, []):
                    if owner in masters and PASS_THROUGH.match(masters[owner]) and pin == "A":
                        output = net_of.get((owner, "Y"))
                        if output:
                            following.append(output)
            frontier = following
        return (None, None)

    on_chain, chains = set(), 0
    for port in sorted(n for n, *_ in design["pins"] if n.startswith("scan_in")):
        chains += 1
        net, visited = net_of.get(("PIN", port)), set()
        while True:
            if net is None:
                problems.append(f"chain from {port} breaks off")
                break
            kind, name = next_hop(net)
            if kind == "port":
                break
            if kind is None:
                problems.append(f"chain from {port} ends at {net} before a scan output")
                break
            if name in visited or name in on_chain:
                problems.append(f"{name} is reached twice")
                break
            visited.add(name)
            on_chain.add(name)
            net = net_of.get((name, "QN"))
    if chains != SCAN_CHAINS:
        problems.append(f"{chains} scan inputs")
    missing = flops - on_chain
    if missing:
        problems.append(f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")
    return not problems, f"{chains} chains, {len(on_chain)} of {len(flops)} flops on them" \
                         + (f"; {problems[:5]}" if problems else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", required=True, help="folder of the technology and cell LEFs")
    args = parser.parse_args()

    results = []
    try:
        cells, widths = read_lef(args.lef)
        settings = read_config(args.config)
        design = read_def(args.def_file)
        shape = l_shape(design["die"])
        results.append(("outline", *check_outline(shape)))
        results.append(("utilization", *check_utilization(design, shape, cells)))
        results.append(("notch", *check_notch(design, shape, cells, widths)))
        results.append(("pins", *check_pins(design, shape)))
        results.append(("layers", *check_layers(design, settings)))
        results.append(("scan", *check_scan(design, settings)))
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        results.append(("read", False, str(error)))

    for name, ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'}  {name:12s} {text}")
    failed = [name for name, ok, _ in results if not ok]
    print("floorplan check " + ("passed" if not failed else "failed: " + ", ".join(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
