# ============================================================================
# clock_tree.tcl : clock skew and insertion delay at SS and FF
# ============================================================================
# No limit applies to these figures, so the script fails only on what it
# can't read or parse.

proc stop {message} {
  puts "clock_tree: $message"
  exit 1
}

# with_output_to_variable gave an empty string here, so the report is
# redirected by hand.
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop $message
  }
  return $text
}

foreach name {METRICS_NAME METRICS_TOP METRICS_NETLISTS METRICS_SDC METRICS_SPEF METRICS_CLOCKS TILE_COMMON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set name $::env(METRICS_NAME)
set parts [expr {[info exists ::env(METRICS_PARTS)] ? $::env(METRICS_PARTS) : {}}]
foreach file [concat $::env(METRICS_NETLISTS) $::env(METRICS_SDC) $::env(METRICS_SPEF)] {
  if {![file readable $file]} {
    stop "can't read $file"
  }
}
foreach {path spef} $parts {
  if {![file readable $spef]} {
    stop "can't read $spef"
  }
}

# ----------------------------------------------------------------------------
# Design at the slow and fast corners
# ----------------------------------------------------------------------------
set ::env(TILE_CORNERS) {slow fast}
source $::env(TILE_COMMON)/libraries.tcl
foreach netlist $::env(METRICS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(METRICS_TOP)
read_sdc $::env(METRICS_SDC)
set_propagated_clock [all_clocks]

foreach corner $corners {
  read_spef -corner $corner $::env(METRICS_SPEF)
  foreach {path spef} $parts {
    read_spef -corner $corner -path $path $spef
  }
}

# The port budgets count from the mean arrival of the tree, so the
# constraints are read again with the parasitics in place.
read_sdc $::env(METRICS_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
# Skew is the spread of network latency over the clock's register pins, as
# report_clock_latency gives it. The pairwise skew of report_clock_skew holds
# the uncertainty and the clock gates' enable checks as well.
set suffixes {slow ss fast ff}
foreach clock $::env(METRICS_CLOCKS) {
  if {[get_clocks -quiet $clock] eq ""} {
    stop "no clock $clock"
  }
  foreach corner $corners {
    set suffix [dict get $suffixes $corner]
    set latency [captured {report_clock_latency -clocks $clock -scenes $corner -digits 2}]
    set pattern {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*\n\s*(-?[0-9.]+)\s+skew}
    if {![regexp $pattern $latency -> minimum maximum skew]} {
      puts $latency
      stop "no rise latency of $clock at $corner"
    }
    if {$maximum <= 0} {
      stop "insertion delay of $clock at $corner is $maximum"
    }
    puts [format "FIGURE %s_%s_insertion_min_%s_ps %.1f" $name $clock $suffix $minimum]
    puts [format "FIGURE %s_%s_insertion_max_%s_ps %.1f" $name $clock $suffix $maximum]
    puts [format "FIGURE %s_%s_skew_%s_ps %.1f" $name $clock $suffix $skew]
  }
}
