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
# The registers that the ECO changed are timed apart, in both layouts.
set in [open $::env(ECO_ENDPOINTS)]
set names [split [string trim [read $in]] "\n"]
close $in
set changed_setup 1e9
set changed_hold 1e9
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "ECO error: no pin $name"
    exit 1
  }
  set changed_setup [expr {min($changed_setup, [get_property $pin slack_max])}]
  set changed_hold [expr {min($changed_hold, [get_property $pin slack_min])}]
}

# Paths from the registers on the falling fab_clk edge, which have the high
# or low phase alone, are timed apart too.
set falling [all_registers -fall_clock fab_clk]
if {[llength $falling] == 0} {
  puts "ECO error: no register on the falling fab_clk edge"
  exit 1
}
set half_setup 1e9
set half_hold 1e9
foreach path [find_timing_paths -from $falling -path_delay max -group_path_count 1] {
  set half_setup [expr {min($half_setup, [get_property $path slack])}]
}
foreach path [find_timing_paths -from $falling -path_delay min -group_path_count 1] {
  set half_hold [expr {min($half_hold, [get_property $path slack])}]
}

set out [open $::env(ECO_TIMING_OUT) w]
puts $out [format "%-8s %-6s setup %8.2f ps  tns %9.2f ps  hold %8.2f ps  tns %9.2f ps  slew %d  cap %d  changed setup %8.2f ps  hold %8.2f ps" \
  $::env(ECO_CORNER) $::env(ECO_MODE) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
  $changed_setup $changed_hold]
puts $out [format "%-8s %-6s falling fab_clk registers %d  setup %8.2f ps  hold %8.2f ps" \
  $::env(ECO_CORNER) $::env(ECO_MODE) [llength $falling] $half_setup $half_hold]
close $out

# ----------------------------------------------------------------------------
# Worst paths and limits
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
report_checks -from $falling -path_delay max -fields {slew cap fanout} -digits 1
report_checks -from $falling -path_delay min -digits 1
