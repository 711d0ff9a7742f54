# ============================================================================
# notch.tcl : keep the tile out of its notch
# ============================================================================
# The notch lies outside the die already, but global placement still spreads
# cells across its edges and the router still runs wires there. It is blocked
# on every signal layer because the top places and routes its own logic in it.

set notch $::env(TILE_NOTCH)

create_blockage -region $notch
foreach layer {M1 M2 M3 M4 M5 M6} {
  create_obstruction -region $notch -layer $layer
}
