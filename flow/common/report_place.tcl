# ============================================================================
# report_place.tcl : placed tile as DEF, with its timing and area
# ============================================================================

set reports $::env(TILE_REPORTS)

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
source $::env(TILE_COMMON)/libraries.tcl
read_db $::env(TILE_DB)
read_sdc $::env(TILE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# DEF for the floorplan check and the early sign-off run
write_def $::env(TILE_DEF)

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
  dict incr flavours $flavour
}
set outline_area 0.0
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [llength $points]} {incr i} {
  lassign [lindex $points $i] x1 y1
  lassign [lindex $points [expr {($i + 1) % [llength $points]}]] x2 y2
  set outline_area [expr {$outline_area + ($x1 * $y2 - $x2 * $y1) / 2.0}]
}
set outline_area [expr {abs($outline_area) / double($dbu * $dbu)}]

set out [open $reports/area_place.txt w]
puts $out [format "%-26s %10d" "standard cells" $cells]
puts $out [format "%-26s %10.1f um2" "standard-cell area" $cell_area]
puts $out [format "%-26s %10.1f um2" "area of the L" $outline_area]
puts $out [format "%-26s %10.1f %%" "utilization of the L" [expr {100.0 * $cell_area / $outline_area}]]
dict for {flavour count} $flavours {
  puts $out [format "%-26s %10d %5.1f %%" "cells in ${flavour}VT" $count [expr {100.0 * $count / $cells}]]
}
puts $out [format "%-26s %10d" "scan flops" [llength [get_cells -quiet -filter "ref_name =~ SDF*" *]]]
close $out

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
proc paths {title args} {
  puts "\n==== $title"
  report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 {*}$args
}

set flags   [get_cells -quiet {*.u_pe.flag* *.u_me.flag* u_link_in.link_flags*}]
set decided [get_cells -quiet {u_stc.fetch_context* u_stc.fetch_select*}]
set configs [get_cells -quiet {*.config_word*}]
set rows    [get_cells -quiet {g_row*.u_row.out_*}]

proc timing_report {} {
  global flags decided configs rows
  puts "==== summary, func mode"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  paths "worst paths" -group_path_count 10 -format end
  paths "worst path" -group_path_count 1
  paths "S1: flags to the decided context" -from $flags -to $decided -group_path_count 1
  paths "S1: endpoints" -from $flags -to $decided -group_path_count 8 -format end
  paths "S1: any path to the decided context" -to $decided -group_path_count 1
  paths "S2: decided context to configuration registers" -from $decided -to $configs -group_path_count 1
  paths "S2: endpoints" -from $decided -to $configs -group_path_count 8 -format end
  paths "row datapath" -to $rows -group_path_count 1
  paths "row datapath: endpoints" -to $rows -group_path_count 8 -format end
  paths "inputs" -from [all_inputs] -group_path_count 1
  paths "outputs" -to [all_outputs] -group_path_count 1
}
tee -quiet -file $reports/timing_place.txt timing_report
