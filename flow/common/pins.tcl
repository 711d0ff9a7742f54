# ============================================================================
# pins.tcl : tile ports on the notch's two inner edges
# ============================================================================
# Each pin stands back from the notch edge by more than the wide-metal
# spacing, because the router treats the notch as an obstruction.

# The flow sources this file inside a procedure, so its procedures share
# these globals.
global block dbu setback pin_length clearance corner_gap group_gap end_gap supply_boxes corner_x corner_y notch_x notch_y toward_x toward_y pitch_tracks

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set setback    0.100
set pin_length 0.300
set clearance  0.100
set corner_gap 1.000
set group_gap  2.000
set end_gap    1.000

# ----------------------------------------------------------------------------
# Notch geometry from the die polygon
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set box_x [list [$die xMin] [$die xMax]]
set box_y [list [$die yMin] [$die yMax]]
set vertices [[$block getDieAreaPolygon] getPoints]

foreach vertex $vertices {
  lassign $vertex x y
  if {$x ni $box_x && $y ni $box_y} {
    set corner_x $x
    set corner_y $y
  }
}
foreach x $box_x {
  foreach y $box_y {
    if {[lsearch -exact $vertices [list $x $y]] < 0} {
      set notch_x $x
      set notch_y $y
    }
  }
}
if {![info exists corner_x] || ![info exists notch_x]} {
  error "pins: the die is no L ($vertices)"
}
# direction from the inner corner into the notch, +1 or -1 on each axis
set toward_x [expr {$notch_x > $corner_x ? 1 : -1}]
set toward_y [expr {$notch_y > $corner_y ? 1 : -1}]

# ----------------------------------------------------------------------------
# Supply shapes that pins must keep clear of
# ----------------------------------------------------------------------------
set supply_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
      }
      lappend supply_boxes [list $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc clear_of_supply {layer x1 y1 x2 y2} {
  global supply_boxes
  foreach box $supply_boxes {
    lassign $box box_layers bx1 by1 bx2 by2
    if {$layer ni $box_layers} continue
    if {$bx1 < $x2 && $bx2 > $x1 && $by1 < $y2 && $by2 > $y1} {
      return 0
    }
  }
  return 1
}

# ----------------------------------------------------------------------------
# Free slots on an edge
# ----------------------------------------------------------------------------
# Slots are track positions along the edge, nearest the inner corner first,
# whose pin shape with its clearance touches no supply shape.
proc edge_slots {layer along} {
  global block dbu corner_x corner_y notch_x notch_y toward_x toward_y
  global setback pin_length clearance corner_gap end_gap
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set half_width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 2}]
  set pad [expr {round($clearance * $dbu)}]
  set slots {}
  if {$along eq "x"} {
    set tracks [$grid getGridX]
    set from [expr {$corner_x + round($corner_gap * $dbu)}]
    set to   [expr {$notch_x - round($end_gap * $dbu)}]
    set inner [expr {$corner_y - $toward_y * round($setback * $dbu)}]
    set outer [expr {$inner - $toward_y * round($pin_length * $dbu)}]
    set y1 [expr {min($inner, $outer)}]
    set y2 [expr {max($inner, $outer)}]
    foreach track $tracks {
      set offset [expr {($track - $corner_x) * $toward_x}]
      if {$offset < round($corner_gap * $dbu) || $offset > abs($notch_x - $corner_x) - round($end_gap * $dbu)} continue
      if {[clear_of_supply $layer [expr {$track - $half_width - $pad}] [expr {$y1 - $pad}] \
                                  [expr {$track + $half_width + $pad}] [expr {$y2 + $pad}]]} {
        lappend slots [list $offset $track [expr {($y1 + $y2) / 2}]]
      }
    }
  } else {
    set tracks [$grid getGridY]
    set inner [expr {$corner_x - $toward_x * round($setback * $dbu)}]
    set outer [expr {$inner - $toward_x * round($pin_length * $dbu)}]
    set x1 [expr {min($inner, $outer)}]
    set x2 [expr {max($inner, $outer)}]
    foreach track $tracks {
      set offset [expr {($track - $corner_y) * $toward_y}]
      if {$offset < round($corner_gap * $dbu) || $offset > abs($notch_y - $corner_y) - round($end_gap * $dbu)} continue
      if {[clear_of_supply $layer [expr {$x1 - $pad}] [expr {$track - $half_width - $pad}] \
                                  [expr {$x2 + $pad}] [expr {$track + $half_width + $pad}]]} {
        lappend slots [list $offset [expr {($x1 + $x2) / 2}] $track]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# ----------------------------------------------------------------------------
# Placing a group of ports
# ----------------------------------------------------------------------------
# Ports of a group take slots spread evenly between two offsets from the
# inner corner, in the order of their names.
proc place_group {ports layer along slots first last} {
  global dbu pin_length
  set usable {}
  foreach slot $slots {
    if {[lindex $slot 0] >= $first && [lindex $slot 0] <= $last} {
      lappend usable $slot
    }
  }
  set count [llength $ports]
  if {$count > [llength $usable]} {
    error "pins: $count ports but [llength $usable] free slots on $layer"
  }
  set width [[[ord::get_db_tech] findLayer $layer] getWidth]
  set size [expr {$along eq "x" ? [list [expr {$width / double($dbu)}] $pin_length] \
                                : [list $pin_length [expr {$width / double($dbu)}]]}]
  set step [expr {$count > 1 ? ([llength $usable] - 1) / double($count - 1) : 0}]
  set index 0
  foreach port $ports {
    set slot [lindex $usable [expr {round($index * $step)}]]
    lassign $slot offset x y
    place_pin -pin_name $port -layer $layer -pin_size $size \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr index
  }
  return [lindex $usable [expr {round(($count - 1) * $step)}] 0]
}

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# The edge across x borders row 0's quadrant and takes the input link. The
# edge across y borders row 2's quadrant and takes the output link.
set corner_inputs  [ports_named {clk rst_n clk_en scan_en scan_in*}]
set corner_outputs [ports_named {busy cfg_error scan_out*}]
set link_in        [ports_named {in_*}]
set link_out       [ports_named {out_*}]

set pitch_tracks 4
set slots_x [edge_slots M5 x]
set slots_y [edge_slots M4 y]

# control and scan at the inner corner, on every fourth free track
proc first_slots {slots count} {
  global pitch_tracks
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $slots [expr {$i * $pitch_tracks}]]
  }
  return $chosen
}
set corner_end_x [place_group $corner_inputs M5 x \
  [first_slots $slots_x [llength $corner_inputs]] 0 [lindex [lindex $slots_x end] 0]]
set corner_end_y [place_group $corner_outputs M4 y \
  [first_slots $slots_y [llength $corner_outputs]] 0 [lindex [lindex $slots_y end] 0]]

# links spread over the rest of each edge
set gap [expr {round($group_gap * $dbu)}]
place_group $link_in  M5 x $slots_x [expr {$corner_end_x + $gap}] [lindex [lindex $slots_x end] 0]
place_group $link_out M4 y $slots_y [expr {$corner_end_y + $gap}] [lindex [lindex $slots_y end] 0]

set placed [llength [concat $corner_inputs $corner_outputs $link_in $link_out]]
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    incr signal_ports
  }
}
if {$placed != $signal_ports} {
  error "pins: placed $placed of $signal_ports signal ports"
}
puts "pins: $placed ports on the notch edges"
