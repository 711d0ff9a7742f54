#!/usr/bin/env python3
# ============================================================================
# abstract_notch.py : free the notch in the tile's LEF abstract
# ============================================================================
"""Clip every obstruction of a LEF abstract to the L, and optionally describe
the L by OVERLAP obstructions for the top's placers.

    abstract_notch.py --notch X1 Y1 X2 Y2 [--overlap] IN.lef OUT.lef

The abstract that the layout tools write obstructs the whole notch, on every
layer, because the notch lies outside the die polygon. The top places and
routes its own logic there, so the notch part of each obstruction goes.
With --overlap the L is also given as obstructions on the OVERLAP layer,
which a placer that reads them takes as the block's true outline; the
technology LEF must then define that layer.
"""

import argparse
import re
import sys


def clip(box, notch):
    """The parts of box outside notch, as up to four boxes."""
    x1, y1, x2, y2 = box
    n1, m1, n2, m2 = notch
    if x2 <= n1 or x1 >= n2 or y2 <= m1 or y1 >= m2:
        return [box]
    parts = []
    if x1 < n1:
        parts.append((x1, y1, n1, y2))
    if x2 > n2:
        parts.append((n2, y1, x2, y2))
    low, high = max(x1, n1), min(x2, n2)
    if y1 < m1:
        parts.append((low, y1, high, m1))
    if y2 > m2:
        parts.append((low, m2, high, y2))
    return parts


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--notch", nargs=4, type=float, required=True)
    parser.add_argument("--overlap", action="store_true")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    notch = tuple(args.notch)

    lines = open(args.source).read().splitlines()
    out, in_obs, size, removed, kept = [], False, None, 0, 0
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
        if words == ["OBS"]:
            in_obs = True
            out.append(line)
            if args.overlap:
                if size is None:
                    sys.exit("abstract_notch: OBS before SIZE")
                out.append("    LAYER OVERLAP ;")
                for box in clip((0.0, 0.0, size[0], size[1]), notch):
                    out.append("     RECT  " + " ".join(number(v) for v in box) + " ;")
            continue
        if in_obs and words[:1] == ["END"]:
            in_obs = False
        if in_obs and words[:1] == ["POLYGON"]:
            sys.exit("abstract_notch: polygons in OBS are not handled")
        if in_obs and words[:1] == ["RECT"]:
            match = re.match(r"(\s*RECT\s+)(?:MASK \d+\s+)?(\S+) (\S+) (\S+) (\S+) ;", line)
            if not match:
                sys.exit(f"abstract_notch: unparsed line: {line}")
            box = tuple(float(v) for v in match.groups()[1:])
            parts = clip(box, notch)
            if parts != [box]:
                removed += 1
            for part in parts:
                if part[2] > part[0] and part[3] > part[1]:
                    out.append(match.group(1) + " ".join(number(v) for v in part) + " ;")
                    kept += 1
            continue
        out.append(line)
    if size is None:
        sys.exit("abstract_notch: no macro SIZE")
    open(args.target, "w").write("\n".join(out) + "\n")
    print(f"abstract_notch: {removed} obstructions clipped, {kept} rectangles written")


if __name__ == "__main__":
    main()
