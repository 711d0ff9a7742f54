# ============================================================================
# layout.py : kit cells from LEF, components and outline from DEF
# ============================================================================

import glob
import os
import re

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class LayoutError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def physical(self):
        return self.kind in PHYSICAL_CLASSES or bool(PHYSICAL_NAMES.match(self.name))


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    cell.kind = " ".join(words[1:])
                elif words[0] == "SIZE":
                    cell.width, cell.height = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        if cell.width is None:
                            raise LayoutError(f"{path}: {cell.name} has no SIZE")
                        cell = None
    if not cells:
        raise LayoutError("no cells in the LEF files")
    return cells


def kit_lef(flow_home):
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef",
                                          "asap7sc7p5t_28_*_1x_*.lef")))
    if len(paths) < 3:
        raise LayoutError(f"kit LEF not found under {flow_home}")
    return read_lef(paths)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Design:
    def __init__(self):
        self.units = None
        self.die = []
        self.components = []


def read_def(path):
    design = Design()
    expected = None
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                design.die = [(int(x), int(y)) for x, y in numbers]
            elif words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                design.components.append((words[1], words[2]))
    if design.units is None or not design.die:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    if expected is None or expected != len(design.components):
        raise LayoutError(f"{path}: COMPONENTS section not read whole")
    return design


def polygon_area(points):
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        return abs(x2 - x1) * abs(y2 - y1)
    total = 0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2
