# ============================================================================
# post_cts.tcl : port budgets and scan order against the built tree
# ============================================================================
# The port delays count from the mean clock arrival at the registers, known
# only now, so the constraints are read again before timing repair. Reading
# them makes the clock ideal again, so it is propagated once more.

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

source $::env(TILE_COMMON)/scan_reorder.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
