#!/usr/bin/env python3
# ============================================================================
# tile_paths.py : tile instances of the top with their parasitics
# ============================================================================
"""Print a Tcl list of instance path and parasitics file for every tile of
the top's netlist, for read_spef -path.

    tile_paths.py --spef drp_tile.spef drp_cluster.v
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist                                                   # noqa: E402

TILES = 8


def tile_paths(path, top="drp_cluster", master="drp_tile"):
    module = netlist.read([path]).get(top)
    if module is None:
        raise netlist.NetlistError(f"no module {top} in {path}")
    paths = [inst.name for inst in module.instances if inst.master == master]
    if len(paths) != TILES:
        raise netlist.NetlistError(f"{path}: {len(paths)} instances of {master}, expected {TILES}")
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--spef", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        paths = tile_paths(args.netlist)
    except (OSError, netlist.NetlistError) as error:
        print(f"tile_paths: {error}", file=sys.stderr)
        sys.exit(2)
    print(" ".join(f"{{{path}}} {{{args.spef}}}" for path in paths))


if __name__ == "__main__":
    main()
