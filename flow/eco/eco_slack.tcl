# ============================================================================
# eco_slack.tcl : slack of one corner and mode on extracted parasitics
# ============================================================================
# One corner a session, as sign-off times them, with the tile's view of that
# corner and the SPEF of OpenRCX.

set ::env(TILE_CORNERS) $::env(ECO_CORNER)
source $::env(TILE_COMMON)/libraries.tcl
read_liberty -corner $::env(ECO_CORNER) $::env(ECO_TILE_LIB)

read_db $::env(ECO_INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# The port budgets count from the mean arrival of this layout's tree.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Summary line
# ----------------------------------------------------------------------------
set out [open $::env(ECO_TIMING_OUT) w]
puts $out [format "%-8s %-6s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps  slew %d  cap %d" \
  $::env(ECO_CORNER) $::env(ECO_MODE) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $out

# ----------------------------------------------------------------------------
# Worst paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
