# ============================================================================
# write_views.tcl : timing view of the routed top at one corner
# ============================================================================
# One corner a session, with the tile's view of the same corner. The
# constraints come without set_driving_cell, which the model would
# otherwise count into every arc of the clock ports.

source $::env(TILE_COMMON)/libraries.tcl
read_liberty -corner $corners $::env(TILE_CORNER_LIB)
read_db $::env(CLUSTER_DB)

set ::clock_tree_built 1
read_sdc $::env(CLUSTER_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLUSTER_SPEF)

# The port budgets take the mean arrival of this corner's tree.
read_sdc $::env(CLUSTER_VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corners -library_name $::env(CLUSTER_LIBRARY) \
  -cell_name [[ord::get_db_block] getName] $::env(CLUSTER_LIB)

# Slack with the ports' driving cells, as sign-off reads it
read_sdc $::env(CLUSTER_FULL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
