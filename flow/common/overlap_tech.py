#!/usr/bin/env python3
# ============================================================================
# overlap_tech.py : the kit's technology LEF with an OVERLAP layer
# ============================================================================
"""Write a run-time copy of the kit's technology LEF that declares one more
layer, OVERLAP, of TYPE OVERLAP, and changes nothing else.

    overlap_tech.py KIT_TECH.lef OUT.lef

LEF states the outline of a rectilinear block as obstructions on a layer of
TYPE OVERLAP. The kit's technology LEF declares no such layer (its
definition there is commented out), so a reader of that LEF drops the
shapes of the tile's L. The copy adds the three lines of the layer ahead of
the first LAYER statement, after the property definitions, and the output
is checked to differ from the kit's file by those lines alone. The copy is
written into the build folder and never committed.
"""

import difflib
import re
import sys

LAYER_LINES = ["LAYER OVERLAP\n", "  TYPE OVERLAP ;\n", "END OVERLAP\n", "\n"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    lines = open(source).readlines()

    declared = [line for line in lines if re.match(r"\s*LAYER\s+OVERLAP\b", line)]
    if declared:
        sys.exit(f"overlap_tech: {source} already declares a layer OVERLAP")
    first = [i for i, line in enumerate(lines) if re.match(r"LAYER\s+\S+\s*$", line)]
    if not first:
        sys.exit(f"overlap_tech: {source} has no LAYER statement at the start of a line")
    at = first[0]
    out = lines[:at] + LAYER_LINES + lines[at:]

    # the copy differs from the kit's file by the added lines alone
    added = [line for line in difflib.ndiff(lines, out) if line.startswith(("+ ", "- "))]
    if added != ["+ " + line for line in LAYER_LINES]:
        sys.exit("overlap_tech: the copy differs from the kit's file by more than the OVERLAP layer")

    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"overlap_tech: OVERLAP layer added before line {at + 1} of {source}, {len(out)} lines written")


if __name__ == "__main__":
    main()
