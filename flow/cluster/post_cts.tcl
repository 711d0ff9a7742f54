# ============================================================================
# post_cts.tcl : port budgets against the top's built tree
# ============================================================================
# The fabric and status port delays count from the mean clock arrival at the
# top's registers, which is known only now, so the constraints are read
# again before timing repair. Reading them defines the clocks anew, as
# ideal, so they are propagated again.

set ::clock_tree_built 1
read_sdc $::env(CLUSTER_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
