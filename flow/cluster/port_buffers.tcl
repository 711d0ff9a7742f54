# ============================================================================
# port_buffers.tcl : a buffer at every switching port
# ============================================================================
# The ports keep none of the flow's own buffers, whose places were the
# channels. Later repairs took 34 input buffers out again as buffers that
# gained no time (run cluster-route-4), so every buffer placed here is kept.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "port_buffers: no BUFx4f_ASAP7_75t_L"
}

proc port_buffer {block master name net_name} {
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  if {$buffer eq "NULL" || $net eq "NULL"} {
    error "port_buffers: $name or $net_name exists already"
  }
  return [list $buffer $net]
}

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set inputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$port getName] in {clk fab_clk scan_en}} continue
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} continue
  # A lone buffer that reads the port already is kept as it stands. Left
  # free, setup repair replaced one by four repeaters and hung logic on the
  # port itself (rx_keep[24], electrical check on a build of ede6b4d).
  set first_load [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$first_load getMaster] getName]]} {
    $first_load setDoNotTouch 1
    continue
  }

  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name [string map {[ _ ] _} [$port getName]]
  lassign [port_buffer $block $master "port_buffer_$name" "port_buffered_$name"] buffer buffered_net
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  place_at $buffer [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  incr inputs
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# An output buffer goes to the point of the pockets nearest its pin, since
# the tiles cover the die's edges.
set dbu  [$block getDbUnitsPerMicron]
set plan [file join [file dirname [info script]] floorplan.py]
set pockets {}
foreach line [split [exec python3 $plan pockets --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  lappend pockets [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
}
if {![llength $pockets]} {
  error "port_buffers: floorplan.py gave no pocket"
}

proc nearest_in {boxes x y margin} {
  set best {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set px [expr {min(max($x, $x1 + $margin), $x2 - $margin)}]
    set py [expr {min(max($y, $y1 + $margin), $y2 - $margin)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return [lrange $best 1 2]
}

# The port stays on its own net, which keeps the port's name, and the driver
# with any other loads moves to a new net. A port moved off a net that kept
# the port's name read in the written netlist as two drivers on the port and
# a loop through the buffer (run cluster-route-6).
set outputs 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver "NULL"
  set others {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    } else {
      lappend others $pin
    }
  }
  if {$driver eq "NULL"} {
    error "port_buffers: nothing drives [$port getName]"
  }
  set driver_master [[$driver getInst] getMaster]
  if {[string match BUF* [$driver_master getName]] || [string match TIE* [$driver_master getName]]} {
    if {![string match scan_out* [$port getName]]} {
      [$driver getInst] setDoNotTouch 1
    }
    continue
  }
  if {[llength [$net getBTerms]] != 1} {
    error "port_buffers: [$net getName] reaches more than one port"
  }

  set name [string map {[ _ ] _} [$port getName]]
  lassign [port_buffer $block $master "port_buffer_$name" "port_source_$name"] buffer source_net
  foreach pin [concat [list $driver] $others] {
    $pin disconnect
    $pin connect $source_net
  }
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net

  set box [[lindex [$port getBPins] 0] getBBox]
  lassign [nearest_in $pockets [$box xMin] [$box yMin] [expr {2 * [$master getHeight]}]] x y
  place_at $buffer $x $y
  incr outputs
}
puts "port_buffers: $inputs inputs and $outputs outputs buffered at their ports"
