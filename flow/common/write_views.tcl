# ============================================================================
# write_views.tcl : timing view of the routed tile at one corner
# ============================================================================
# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output. The constraints come without set_driving_cell,
# which the model would otherwise count into every arc of the clock port.

source $::env(TILE_COMMON)/libraries.tcl
read_db $::env(TILE_DB)

set ::clock_tree_built 1
read_sdc $::env(TILE_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)

# The port budgets take the mean arrival of this corner's tree.
read_sdc $::env(TILE_VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -corner $corners -library_name $::env(TILE_LIBRARY) \
  -cell_name [[ord::get_db_block] getName] $::env(TILE_LIB)

# Slack with the ports' driving cells, as sign-off reads it
read_sdc $::env(TILE_FULL_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
