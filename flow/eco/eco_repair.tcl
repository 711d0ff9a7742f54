# ============================================================================
# eco_repair.tcl : timing and limits of one mode repaired, placed and routed
# ============================================================================
# The cells of release 1.1 are held with set_dont_touch and locked, so that
# the repair sizes only the ECO's cells and adds buffers, and no placed cell
# moves.

source [file join [file dirname [info script]] eco_common.tcl]
source $::env(TILE_COMMON)/libraries.tcl
read_liberty -corner slow $::env(TILE_SLOW_LIB)
read_liberty -corner fast $::env(TILE_FAST_LIB)

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $::env(TILE_COMMON)/parasitics.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The port budgets count from the mean arrival of this layout's tree.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# What the mode needs
# ----------------------------------------------------------------------------
proc slack_line {label} {
  return [format "%-8s %-10s setup %8.2f ps  hold %8.2f ps  slew %d  cap %d" $::mode $label \
    [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set summary [list [slack_line before]]

set setup_short [expr {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)}]
set hold_short  [expr {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)}]
set limits_broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]

if {!$setup_short && !$hold_short && !$limits_broken} {
  eco_write_list $reports/${stage}_slack.txt $summary
  eco_write_list $reports/${stage}_added.txt {}
  eco_write_list $reports/${stage}_resized.txt {}
  puts "ECO repair: [lindex $summary 0]"
  puts "ECO repair: $mode needs no repair"
  write_db $::env(ECO_DB)
  exit 0
}

# ----------------------------------------------------------------------------
# Cells that stay as they are
# ----------------------------------------------------------------------------
set added [eco_read_list $reports/added.txt]
# The repair's own legalization moves placed neighbours of a new buffer, so
# the held cells are also locked until the detailed placement below.
set held 0
set held_placed {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [[$inst getMaster] getType] eq "CORE"} {
    set_dont_touch [get_cells -quiet [$inst getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_placed $inst
    }
    incr held
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
global_route -start_incremental
remove_fillers

if {$limits_broken} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
if {$setup_short} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning
}
# The hold pass also pads every end that meets hold narrowly, across the
# whole die, so it runs only where an end falls below the margin.
if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
lappend summary [slack_line repaired]

# ----------------------------------------------------------------------------
# New and resized cells, legal and routed
# ----------------------------------------------------------------------------
set repaired {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend repaired $name
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $before $name] [[$inst getMaster] getName]]
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
check_placement -verbose
foreach inst [concat $locked $held_placed] {
  $inst setPlacementStatus PLACED
}

global_route -end_incremental -verbose

set route_args [list -output_drc $reports/${stage}_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports/${stage}_antennas.rpt

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
eco_write_list $reports/${stage}_added.txt $repaired
eco_write_list $reports/${stage}_resized.txt $resized
eco_write_list $reports/${stage}_slack.txt $summary
foreach line $summary {
  puts "ECO repair: $line"
}
puts "ECO repair: [llength $repaired] cells added, [llength $resized] resized, $held held"

write_db $::env(ECO_DB)
