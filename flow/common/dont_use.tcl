# ============================================================================
# dont_use.tcl : bar cells from repair before the first resize
# ============================================================================
# The flow bars cells only from global placement on, but the floorplan step
# repairs timing already, and would otherwise swap flops to other flavours.

set_dont_use $::env(DONT_USE_CELLS)
