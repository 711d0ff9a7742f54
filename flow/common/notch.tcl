# ============================================================================
# notch.tcl : keep the tile out of its notch
# ============================================================================
# The notch lies outside the die already. A hard placement blockage keeps
# global placement from spreading cells across its edges, and routing
# obstructions on every signal layer keep the tile's wires out, so that the
# top can place and route its own logic there.

set notch $::env(TILE_NOTCH)

create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6} {
  create_obstruction -region $notch -layer $layer
}
