# ============================================================================
# report_stage.tcl : timing, clock tree and area of a stage
# ============================================================================

source $::env(TILE_COMMON)/libraries.tcl
set reports $::env(TILE_REPORTS)
set stage   $::env(TILE_STAGE)

read_db $::env(TILE_DB)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set ::env(PLATFORM_DIR) $platform
source $::env(TILE_COMMON)/parasitics.tcl

# ----------------------------------------------------------------------------
# Parasitics of the stage
# ----------------------------------------------------------------------------
if {[info exists ::env(TILE_SPEF)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(TILE_SPEF)
  }
} elseif {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The port budgets now count from the mean arrival of this database's tree,
# so the constraints are read once more with its parasitics in place.
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set counts {cells 0 buffers 0 inverters 0 clock_gates 0 fill 0 taps 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict incr counts cells
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  } elseif {[string match INV* $name]} {
    dict incr counts inverters
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
}
set outline_area 0.0
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
  set outline_area [expr {$outline_area + ($x1 * $y2 - $x2 * $y1) / 2.0}]
}
set outline_area [expr {abs($outline_area) / double($dbu * $dbu)}]

set out [open $reports/area_$stage.txt w]
dict for {kind count} $counts {
  puts $out [format "%-26s %10d" $kind $count]
}
puts $out [format "%-26s %10.1f um2" "standard-cell area" $cell_area]
puts $out [format "%-26s %10.1f um2" "area of the L" $outline_area]
puts $out [format "%-26s %10.1f %%" "utilization of the L" [expr {100.0 * $cell_area / $outline_area}]]
close $out

# ----------------------------------------------------------------------------
# Timing and clock tree
# ----------------------------------------------------------------------------
proc timing_report {} {
  global corners
  puts "==== summary, func mode, worst of the corners"
  report_tns -max
  report_wns -max
  report_worst_slack -max
  report_tns -min
  report_worst_slack -min
  foreach corner $corners {
    puts "\n==== $corner corner: setup"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    puts "\n==== $corner corner: hold"
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
    puts "\n==== $corner corner: clock tree"
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
    puts "mean register clock arrival [format %.1f [mean_clock_arrival clk $corner]]"
  }
  puts "\n==== worst setup path, slow corner"
  report_checks -path_delay max -corner [lindex $corners 0] -fields {fanout cap slew} -digits 1
  puts "\n==== worst hold path, fast corner"
  report_checks -path_delay min -corner [lindex $corners end] -fields {fanout cap slew} -digits 1
  puts "\n==== limits"
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
tee -quiet -file $reports/timing_$stage.txt timing_report
