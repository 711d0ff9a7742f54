# ============================================================================
# post_cts.tcl : port budgets against the built clock tree
# ============================================================================
# The port delays count from the mean clock arrival at the registers, which
# is known only now, so the constraints are read again before timing repair.

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

estimate_parasitics -placement
repair_timing_helper -hold_margin 10
detailed_placement
