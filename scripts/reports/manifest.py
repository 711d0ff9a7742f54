#!/usr/bin/env python3
# ============================================================================
# manifest.py : manifest of the hand-off folder
# ============================================================================
"""List every file of the hand-off folder with its level, corner or mode,
the script or target that wrote it, the layout run and commit it comes from,
and the first twelve digits of its SHA-256, as MANIFEST.csv.

    manifest.py --handoff DIR --tile-run NAME --cluster-run NAME

Exits 2 on a file that no rule below describes, or an empty folder.
"""

import argparse
import csv
import fnmatch
import hashlib
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

# pattern under the level's folder, corner or mode, and writer, with the
# level taken from the folder's name

RULES = [
    ("6_final.gds", "all", "layout flow, final stage"),
    ("6_final.odb", "all", "layout flow, final stage"),
    ("6_final.v", "all", "layout flow, final stage"),
    ("6_final.spef", "typical RC", "OpenRCX extraction, final stage"),
    ("6_final.sdc", "func", "layout flow, final stage"),
    ("drp_tile.lef", "all", "make tile-views"),
    ("drp_cluster.lef", "all", "make -f tools/cluster.mk cluster-views"),
    ("drp_tile_ss.lib", "SS", "make tile-views"),
    ("drp_tile_tt.lib", "TT", "make tile-views"),
    ("drp_tile_ff.lib", "FF", "make tile-views"),
    ("drp_cluster_ss.lib", "SS", "make -f tools/cluster.mk cluster-views"),
    ("drp_cluster_tt.lib", "TT", "make -f tools/cluster.mk cluster-views"),
    ("drp_cluster_ff.lib", "FF", "make -f tools/cluster.mk cluster-views"),
    ("*_func.sdc", "func", "constraints/, copied by make handoff"),
    ("*_shift.sdc", "shift", "constraints/, copied by make handoff"),
]
REPORT_RULES = [
    ("power.rst", "both", "TT, func", "scripts/reports/write_reports.py"),
    ("ir.rst", "both", "TT, func", "scripts/reports/write_reports.py"),
    ("timing.rst", "both", "SS and FF, func and shift", "scripts/reports/write_reports.py"),
    ("tile_power.json", "drp_tile", "TT, func", "scripts/metrics/power.py"),
    ("cluster_power.json", "drp_cluster", "TT, func", "scripts/metrics/power.py"),
    ("tile_ir.json", "drp_tile", "TT, func", "scripts/reports/ir.py"),
    ("cluster_ir.json", "drp_cluster", "TT, func", "scripts/reports/ir.py"),
    ("timing.json", "both", "SS and FF, func and shift", "scripts/reports/timing.py"),
    ("drop_map_VDD.png", "drp_cluster", "TT, func, full load", "scripts/reports/ir.py"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def describe(relative, runs):
    parts = relative.split(os.sep)
    if len(parts) == 2 and parts[0] in ("drp_tile", "drp_cluster"):
        for pattern, corner, writer in RULES:
            if fnmatch.fnmatch(parts[1], pattern):
                return parts[0], corner, writer, runs[parts[0]]
    if len(parts) == 2 and parts[0] == "reports":
        timing = re.fullmatch(r"timing_(tile|top|flat)_(func|shift)_(ss|ff)_(setup|hold)_(end|paths)\.txt",
                              parts[1])
        if timing:
            level, mode, corner = timing.group(1, 2, 3)
            level = {"tile": "drp_tile", "top": "drp_cluster", "flat": "both"}[level]
            run = runs.get(level, f"{runs['drp_tile']} and {runs['drp_cluster']}")
            return level, f"{corner.upper()}, {mode}", "scripts/reports/timing.tcl", run
        for name, level, corner, writer in REPORT_RULES:
            if parts[1] == name:
                run = runs.get(level, f"{runs['drp_tile']} and {runs['drp_cluster']}")
                return level, corner, writer, run
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--cluster-run", required=True)
    args = parser.parse_args()
    runs = {"drp_tile": args.tile_run, "drp_cluster": args.cluster_run}
    head = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"],
                          capture_output=True, text=True).stdout.strip()
    if not head:
        print("manifest: no commit of the repository", file=sys.stderr)
        sys.exit(2)

    rows = []
    unknown = []
    for folder, _, files in sorted(os.walk(args.handoff)):
        for name in sorted(files):
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, args.handoff)
            if relative == "MANIFEST.csv":
                continue
            found = describe(relative, runs)
            if found is None:
                unknown.append(relative)
                continue
            rows.append([relative, *found, head, sha256(path)])
    if unknown or not rows:
        for relative in unknown:
            print(f"manifest: no rule for {relative}", file=sys.stderr)
        if not rows:
            print(f"manifest: no file in {args.handoff}", file=sys.stderr)
        sys.exit(2)

    with open(os.path.join(args.handoff, "MANIFEST.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "corner or mode", "written by", "run", "commit", "sha256"])
        writer.writerows(rows)
    print(f"manifest: {len(rows)} files in {os.path.join(args.handoff, 'MANIFEST.csv')}")


if __name__ == "__main__":
    main()
