# ============================================================================
# power_report.tcl : standard-cell power of each activity at TT
# ============================================================================
# Exits 1 on anything it can't read.

proc stop {message} {
  puts "power_report: $message"
  exit 1
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop $message
  }
  return $text
}

# Leaf cells with their total power in W, for the drop analysis
proc write_instances {path} {
  set scene [sta::cmd_scene]
  set out [open $path w]
  set count 0
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    set figures [sta::instance_power $cell $scene]
    if {[llength $figures] != 4} {
      stop "no power of [get_full_name $cell]"
    }
    puts $out "[get_full_name $cell]\t[lindex $figures 3]"
    incr count
  }
  close $out
  if {$count == 0} {
    stop "no leaf cell in the design"
  }
}

foreach name {POWER_TOP POWER_NETLISTS POWER_SDC POWER_SPEF POWER_SCOPE POWER_RUNS TILE_COMMON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
set ::env(TILE_CORNERS) typical
source $::env(TILE_COMMON)/libraries.tcl
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# One report for each activity
# ----------------------------------------------------------------------------
# Every file annotates the same pins, so each read replaces all of the
# previous activity.
foreach {run saif} $::env(POWER_RUNS) {
  set text [captured {read_saif -scope $::env(POWER_SCOPE) $saif}]
  if {![regexp {Annotated (\d+) pin activities} $text -> annotated] || $annotated == 0} {
    stop "no pin annotated from $saif"
  }
  set text [captured {report_activity_annotation}]
  if {![regexp {\n\s*unannotated\s+(\d+)} "\n$text" -> unannotated]} {
    puts $text
    stop "annotation report not read"
  }
  if {$unannotated > 0.001 * ($annotated + $unannotated)} {
    stop "$unannotated pins without activity from $saif"
  }

  set text [captured {report_power -digits 4}]
  set number {([-+0-9.eE]+)}
  if {![regexp "\\nTotal\\s+$number\\s+$number\\s+$number\\s+$number" $text -> internal switching leakage total]} {
    puts $text
    stop "power report of $run not read"
  }
  if {![regexp "\\nClock\\s+$number\\s+$number\\s+$number\\s+$number" $text -> - - - clock]} {
    puts $text
    stop "clock row of $run not read"
  }
  puts $text
  puts [format "POWER %s total %.6e internal %.6e switching %.6e leakage %.6e clock %.6e pins %d unannotated %d" \
          $run $total $internal $switching $leakage $clock $annotated $unannotated]

  if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    write_instances $::env(POWER_INSTANCES)/$run.tsv
  }
}
