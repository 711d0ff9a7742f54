# ============================================================================
# pins.tcl : cluster ports on the bottom and top edges
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]
set grid  [$block findTrackGrid $layer]
set die   [$block getDieArea]
set plan  [file join [file dirname [info script]] floorplan.py]

set pin_length 0.600
set clearance  0.100
set end_gap    2.000

# ----------------------------------------------------------------------------
# Span of the centre pocket
# ----------------------------------------------------------------------------
set spans {}
foreach line [split [exec python3 $plan pockets --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  dict set spans $name [list [expr {round(($x1 + $end_gap) * $dbu)}] [expr {round(($x2 - $end_gap) * $dbu)}]]
}
foreach name {left centre right} {
  if {![dict exists $spans $name]} {
    error "pins: floorplan.py gave no $name pocket"
  }
}

# ----------------------------------------------------------------------------
# Supply shapes on M7
# ----------------------------------------------------------------------------
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}

# ----------------------------------------------------------------------------
# Free tracks in the span
# ----------------------------------------------------------------------------
set half_width [expr {[$layer getWidth] / 2}]
set pad [expr {round($clearance * $dbu)}]
set free {}
dict for {name span} $spans {
  dict set free $name {}
  foreach track [$grid getGridX] {
    if {$track < [lindex $span 0] || $track > [lindex $span 1]} continue
    set x1 [expr {$track - $half_width - $pad}]
    set x2 [expr {$track + $half_width + $pad}]
    set clear 1
    foreach strap $straps {
      lassign $strap sx1 sx2
      if {$sx1 < $x2 && $sx2 > $x1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      dict lappend free $name $track
    }
  }
}

# count slots spread evenly over the free tracks
proc spread_slots {free count} {
  set ordered [lsort -integer $free]
  if {$count > [llength $ordered]} {
    error "pins: $count slots asked, [llength $ordered] free tracks on M7"
  }
  set step [expr {$count > 1 ? ([llength $ordered] - 1) / double($count - 1) : 0}]
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $ordered [expr {round($i * $step)}]]
  }
  return $chosen
}

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      error "pins: no port matches $pattern"
    }
    foreach port $found {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# ----------------------------------------------------------------------------
# Placing an edge
# ----------------------------------------------------------------------------
# The groups of one edge lie side by side in the order given, on slots taken
# together, so the first group starts at the left end.
proc place_edge {edge groups free pin_length} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach group $groups {
    lappend ports {*}[ports_named $group]
  }
  set slots [spread_slots $free [llength $ports]]
  if {$edge eq "bottom"} {
    set y [expr {[$die yMin] / double($dbu) + $pin_length / 2}]
  } else {
    set y [expr {[$die yMax] / double($dbu) - $pin_length / 2}]
  }
  foreach port $ports slot $slots {
    place_pin -pin_name $port -layer M7 -pin_size [list 0.032 $pin_length] \
      -location [list [expr {$slot / double($dbu)}] $y]
  }
  puts [format "pins: %d on the %s edge, %.1f to %.1f um" [llength $ports] $edge \
    [expr {[lindex $slots 0] / double($dbu)}] [expr {[lindex $slots end] / double($dbu)}]]
  return [llength $ports]
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# The fabric pins spread over the width of the centre pocket, so that each
# pin's wire runs straight on M7 over a middle tile into the pocket. Chain k
# starts in tile k/2 and ends in tile k/2+4, and its scan ports sit above or
# below the pocket of that tile's dispatch node, since a scan port of an
# outer tile routed to the centre missed its budget (run cluster-cts-4).
# Tiles of the first and last column have their nodes in the side pockets.
# Every cfg_error output leaves above the centre pocket, where its register
# is placed.
set placed 0
incr placed [place_edge bottom {
  {scan_in[0] scan_in[1]}
} [dict get $free left] $pin_length]
incr placed [place_edge bottom {
  {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
   scan_en rst_n clk}
  {rx_valid rx_ready rx_last rx_keep[*] rx_data[*]}
  {fab_clk fab_rst_n}
} [dict get $free centre] $pin_length]
incr placed [place_edge bottom {
  {scan_in[6] scan_in[7]}
} [dict get $free right] $pin_length]
incr placed [place_edge top {
  {scan_out[0] scan_out[1]}
} [dict get $free left] $pin_length]
incr placed [place_edge top {
  {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
   cfg_error[*]}
  {tx_valid tx_ready tx_last tx_error tx_keep[*] tx_data[*]}
} [dict get $free centre] $pin_length]
incr placed [place_edge top {
  {scan_out[6] scan_out[7]}
} [dict get $free right] $pin_length]

# Every signal port must have been placed here.
set ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr ports
}
if {$ports != $placed} {
  error "pins: $placed of $ports ports placed"
}
