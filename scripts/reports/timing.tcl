# ============================================================================
# timing.tcl : setup and hold of one level, mode and corner
# ============================================================================
# One corner a session. Stops with exit status 1 on anything it can't read.

proc stop {message} {
  puts "timing: $message"
  exit 1
}

foreach name {TIMING_LEVEL TIMING_MODE TIMING_CORNER TIMING_SDC TIMING_NETLISTS TIMING_OUT TIMING_LIBRARIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level  $::env(TIMING_LEVEL)
set corner $::env(TIMING_CORNER)
set out    $::env(TIMING_OUT)
file mkdir $out

proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  if {$code} {
    stop "$args: $result"
  }
  return $text
}

# Every warning of a read counts, since sta only warns of a SPEF name that
# the netlist lacks.
proc read_clean {label args} {
  set text [captured {*}$args]
  set warnings [regexp -all -line {^(Warning|Error)} $text]
  if {$warnings} {
    puts [join [lrange [split [string trim $text] \n] 0 9] \n]
    stop "$label gave $warnings warnings"
  }
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
# The kit's output-pin timing groups give one warning each.
suppress_msg 1212
set ::env(TILE_CORNERS) $corner
source $::env(TIMING_LIBRARIES)
if {[info exists ::env(TIMING_VIEW)] && $::env(TIMING_VIEW) ne ""} {
  read_liberty -corner $corner $::env(TIMING_VIEW)
}
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
set top [expr {$level eq "tile" ? "drp_tile" : "drp_cluster"}]
link_design -no_black_boxes $top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The flat cluster reads the tile's parasitics once for each copy.
if {[info exists ::env(TIMING_SPEF)] && $::env(TIMING_SPEF) ne ""} {
  read_clean "the SPEF of $top" read_spef $::env(TIMING_SPEF)
} else {
  stop "no SPEF of $top"
}
set tiles {}
if {$level eq "flat"} {
  set tiles [get_cells -filter "ref_name == drp_tile" *]
  if {[llength $tiles] != 8} {
    stop "[llength $tiles] copies of drp_tile linked, 8 expected"
  }
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      stop "[get_full_name $tile] is linked to a cell, not to the tile's netlist"
    }
    read_clean "the SPEF of [get_full_name $tile]" read_spef -path [get_full_name $tile] $::env(TIMING_TILE_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival of the registers, so
# the constraints are read with the clock tree built and the parasitics in.
# OpenSTA passes no rising edge through a clock gate whose SE or ENA is held
# at 1, which would leave every register behind a gate untimed in shift mode,
# so both pins of every gate are set unknown, in both modes alike.
set gate_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *] \
                 -filter "name == SE || name == ENA"]
suppress_msg 1521
set_logic_dc $gate_pins
set ::clock_tree_built 1
read_clean "the constraints $::env(TIMING_SDC)" read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Checks of the corner
# ----------------------------------------------------------------------------
# Setup is judged at the slow corner, hold at both. The two clocks of the
# top are unrelated in mode func, and every path between them has its own
# bound, so the warning that they share no period is expected there.
suppress_msg 1010
set checks [expr {$corner eq "slow" ? {max setup min hold} : {min hold}}]
set figures [open $out/figures.tsv w]
puts $figures "session\t$level\t$::env(TIMING_MODE)\t$corner"

foreach {side check} $checks {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e29} {
    stop "no $check check was timed"
  }
  set total [sta::total_negative_slack_cmd $side]
  set violators [sta::endpoint_violation_count $side]
  puts $figures [format "summary\t%s\t%.4f\t%.4f\t%d" $check [expr {$worst * 1e9}] [expr {$total * 1e9}] $violators]
  puts [format "%s: WNS %.4f ns, TNS %.4f ns, %d violating endpoints" $check \
          [expr {$worst * 1e9}] [expr {$total * 1e9}] $violators]

  # ten worst endpoints of each clock group
  find_timing_paths -path_delay $side -group_path_count 1
  set groups [lsort [sta::path_group_names]]
  if {![llength $groups]} {
    stop "no path group for $check"
  }
  foreach group $groups {
    set text [captured find_timing_paths -path_delay $side -path_group [list $group] \
                -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    if {[regexp -line {^Warning} $text]} {
      stop "paths of group $group: $text"
    }
    set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10 \
                -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    foreach end $ends {
      incr rank
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set slack [expr {[$end slack] * 1e9}]
      puts $figures [format "path\t%s\t%s\t%d\t%.4f\t%s\t%s" $check $group $rank $slack $start $finish]
    }
    puts "$check group $group: $rank paths"
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end \
    > $out/${check}_end.txt
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/${check}_paths.txt
}
close $figures
puts "TIMING FINISHED"
