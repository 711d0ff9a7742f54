# ============================================================================
# scan_stitch.tcl : the top's own flops on chains 8 to 11
# ============================================================================
# Chains 0 to 7 pass through the tiles and are wired in the RTL. QN feeds
# the next SI, so every chain inverts at each flop.

# The flow sources this file inside a procedure, so its procedures share
# these globals.
global block port_buffer tree_cells buffer_masters

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set core_chains   {8 9 10}
set fabric_chains {11}

# ----------------------------------------------------------------------------
# Clock port of a flop
# ----------------------------------------------------------------------------
# Before the tree is built a flop's clock passes only clock gates and the
# buffers that the flow put at the clock ports.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Status registers in the centre pocket
# ----------------------------------------------------------------------------
# The cfg_error registers of the outer nodes, placed in the side pockets,
# were clocked 103 ps after the mean of the port registers at SS, against
# 59 allowed (run cluster-route-5). Every cfg_error register goes to the top
# of the centre pocket below its pin, so the wire from the tile pin lies on
# the register's input. The repeaters that placement strung between the
# register and its pin go, and one inverter takes their place where they
# inverted.
set plan [file join [file dirname [info script]] floorplan.py]
set centre {}
foreach line [split [exec python3 $plan pockets --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  if {$name eq "centre"} {
    set centre [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  }
}
if {![llength $centre]} {
  error "scan_stitch: floorplan.py gave no centre pocket"
}
lassign $centre centre_x1 centre_y1 centre_x2 centre_y2
set margin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
if {$inverter_master eq "NULL"} {
  error "scan_stitch: no INVx2_ASAP7_75t_L"
}

proc output_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

set moved 0
set removed 0
foreach port [$block getBTerms] {
  if {![string match {cfg_error\[*\]} [$port getName]]} continue
  set port_net [$port getNet]
  set net $port_net
  set repeaters {}
  set inversions 0
  set register "NULL"
  while {$register eq "NULL"} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: nothing drives [$net getName] on the way to [$port getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set register $inst
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      if {$net ne $port_net && [load_count $net] != 1} {
        error "scan_stitch: [$net getName] between [$port getName] and its register has other loads"
      }
      if {[string match INV* $master]} {
        incr inversions
      }
      lappend repeaters $inst
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: [$port getName] is driven through $master"
    }
  }

  # the register's own output net stays, and the nets between go with the cells
  set register_net $net
  foreach inst $repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne $port_net && $output ne $register_net} {
      odb::dbNet_destroy $output
    }
    incr removed
  }

  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], $centre_x1 + $margin), $centre_x2 - $margin)}]
  set y [expr {$centre_y2 - $margin}]
  if {$inversions % 2} {
    set name [string map {[ _ ] {}} [$port getName]]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_inverter"]
    [$inverter findITerm A] connect $register_net
    [$inverter findITerm Y] connect $port_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
  } else {
    [$register findITerm QN] disconnect
    [$register findITerm QN] connect $port_net
    if {![llength [$register_net getITerms]] && ![llength [$register_net getBTerms]]} {
      odb::dbNet_destroy $register_net
    }
  }
  $register setLocation $x $y
  $register setPlacementStatus PLACED
  incr moved
}
puts "scan_stitch: $moved cfg_error registers moved to the centre pocket, $removed repeaters removed"

# ----------------------------------------------------------------------------
# Flops by domain, in chain order
# ----------------------------------------------------------------------------
# clk flops fill chains 8 to 10 and fab_clk flops chain 11, each group pocket
# by pocket along bands four rows high, in alternating directions.
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {4 * $row_height}]
set third       [expr {([$die xMax] - [$die xMin]) / 3}]

set domain_flops [dict create clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port_of $inst]
  if {![dict exists $domain_flops $port]} {
    error "scan_stitch: [$inst getName] is clocked from '$port'"
  }
  lassign [$inst getLocation] x y
  set pocket [expr {min(2, ($x - [$die xMin]) / $third)}]
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  dict lappend domain_flops $port [list $pocket $band $along [$inst getName] $inst]
}

proc chain_order {flops} {
  set ordered [lsort -integer -index 2 $flops]
  set ordered [lsort -integer -index 1 $ordered]
  return [lsort -integer -index 0 $ordered]
}

# ----------------------------------------------------------------------------
# Nets of the chain
# ----------------------------------------------------------------------------
proc net_of {object name} {
  global block
  set net [$object getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $object connect $net
  }
  return $net
}

proc port_named {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $port
}

# A scan output keeps the buffer that the flow put at its port. Where the
# port held a bare constant it gets one like those of the other outputs, and
# the tie cell goes once the chain has taken its place.
proc attach_scan_output {port chain_net chain} {
  global block port_buffer
  set reader $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: nothing drives [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} break
    if {![string match BUF* $master]} {
      error "scan_stitch: [$port getName] is driven by $master"
    }
    set reader [$driver findITerm A]
    set net [$reader getNet]
  }
  if {$net ne "NULL"} {
    $reader disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  if {$reader eq $port} {
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set reader [$buffer findITerm A]
    # beside the pin, inside the die
    set box [[lindex [$port getBPins] 0] getBBox]
    set y [expr {[$box yMin] > [[$block getDieArea] yMin] ? [$box yMin] - 4 * [$port_buffer getHeight]
                                                         : [$box yMax] + 4 * [$port_buffer getHeight]}]
    $buffer setLocation [$box xMin] $y
    $buffer setPlacementStatus PLACED
  }
  $reader connect $chain_net
}

# the buffer master at the fabric outputs
set port_buffer "NULL"
foreach pin [[[$block findBTerm tx_valid] getNet] getITerms] {
  if {[$pin isOutputSignal]} {
    set port_buffer [[$pin getInst] getMaster]
  }
}
if {$port_buffer eq "NULL" || ![string match BUF* [$port_buffer getName]]} {
  error "scan_stitch: tx_valid has no port buffer to copy"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a port. Such a last flop trades places with the one
# before it.
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "chain position flop"

set total 0
foreach {domain chains} [list clk $core_chains fab_clk $fabric_chains] {
  set ordered [chain_order [dict get $domain_flops $domain]]
  set flops [llength $ordered]
  set count [llength $chains]
  if {$flops < 2 * $count} {
    error "scan_stitch: $flops $domain flops for $count chains"
  }
  set start 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set length [expr {$flops / $count + ($index < $flops % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    if {[string match *stage1* [lindex $members end 3]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    if {[string match *stage1* [lindex $members end 3]]} {
      error "scan_stitch: chain $chain ends on [lindex $members end 3]"
    }

    set scan_in  [port_named "scan_in\[$chain\]"]
    set scan_out [port_named "scan_out\[$chain\]"]
    set driver_net [net_of $scan_in "scan_in\[$chain\]"]

    set position 0
    foreach member $members {
      set flop [lindex $member 4]
      set scan_input [$flop findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        error "scan_stitch: [$flop getName] is on a chain already"
      }
      $scan_input connect $driver_net
      set driver_net [net_of [$flop findITerm QN] "scan_chain_${chain}_$position"]
      puts $record "$chain $position [$flop getName]"
      incr position
    }
    attach_scan_output $scan_out $driver_net $chain
    puts [format "scan_stitch: chain %d of %s, %d flops" $chain $domain $position]
    incr total $position
  }
}
close $record
puts "scan_stitch: $total scan flops of the top on [expr {[llength $core_chains] + [llength $fabric_chains]}] chains"

# ----------------------------------------------------------------------------
# Lockup latches beside the tile pins they feed
# ----------------------------------------------------------------------------
# A latch passes its bit while the clock is low, so the wire behind it has
# half a period, and the wire in front of it borrows from the other half.
# Each latch goes to the scan input that it feeds, and legalization takes
# it to the nearest row of the notch (run cluster-cts-4 missed 72 ps where
# the placer had left one in the middle of the pocket).
set lockups 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set target "NULL"
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set target $pin
    }
  }
  if {$target eq "NULL"} {
    error "scan_stitch: lockup latch [$inst getName] feeds no pin"
  }
  set box [$target getBBox]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  incr lockups
}
puts "scan_stitch: $lockups lockup latches moved beside their tile pins"

# ----------------------------------------------------------------------------
# Tree of scan_en
# ----------------------------------------------------------------------------
# The swap put every scan flop's enable on the enable's nets, over 15,000
# loads across the die behind the few repeaters that synthesis and the
# floorplan had put there, and repair alone left 12.7 ns of slew on them
# (run cluster-route-2). Those repeaters go, and a tree is built below the
# port for the loads of each polarity that they saw.
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
set repeaters {}
set queue [list [list $enable_net 0]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next $parity
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set next [expr {1 - $parity}]
    } else {
      lappend sinks [list $pin $parity]
      continue
    }
    lappend repeaters $inst
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] $next]
      }
    }
  }
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
foreach inst $repeaters {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

# Leaves in 15 um bins took about 120 loads each, over the cap limit of
# their BUFx4f, and repair split each of them into chains of small buffers
# up to 23 deep: 2,464 buffers (run cluster-route-10). The loads are now
# halved by position until each part holds at most 32, each part gets a leaf,
# and the leaves are taken in eights the same way up to the port. The enable
# is static in both modes, so the tree takes RVT cells, which leak least.
# A leaf of 30 sparse loads across 123 um (width plus height) in a side
# pocket reached 335 ps of slew at SS on sign-off's extraction (run
# cluster-cells-2), so a leaf also spans at most 30 um.
set leaf_limit   32
set leaf_span    [expr {30 * $dbu}]
set branch_limit 8
set buffer_masters [list [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]]
set enable_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_R]
if {"NULL" in $buffer_masters || $enable_inverter eq "NULL"} {
  error "scan_stitch: no cell for the scan enable's tree"
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# parts of at most limit items, each item {x y pin}, and of at most span
# across their box (width plus height) where a span is given, halved across
# the longer side
proc halve {items limit {span ""}} {
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set small [expr {$span eq "" || $width + $height <= $span || [llength $items] == 1}]
  if {[llength $items] <= $limit && $small} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 $middle-1] $limit $span] [halve [lrange $sorted $middle end] $limit $span]
}

set tree_cells 0
proc drive_parts {items limit master {span ""}} {
  global block tree_cells
  set drivers {}
  foreach part [halve $items $limit $span] {
    set name [expr {$master eq [lindex $::buffer_masters 0] ? "scan_en_leaf" : "scan_en_branch"}]
    set cell [odb::dbInst_create $block $master "${name}_$tree_cells"]
    set net [odb::dbNet_create $block "${name}_net_$tree_cells"]
    if {$cell eq "NULL" || $net eq "NULL"} {
      error "scan_stitch: ${name}_$tree_cells exists already"
    }
    incr tree_cells
    set sum_x 0
    set sum_y 0
    foreach item $part {
      lassign $item x y pin
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$cell findITerm Y] connect $net
    set x [expr {$sum_x / [llength $part]}]
    set y [expr {$sum_y / [llength $part]}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend drivers [list $x $y [$cell findITerm A]]
  }
  return $drivers
}

set leaves 0
foreach parity {0 1} {
  set items {}
  foreach sink $sinks {
    lassign $sink pin sink_parity
    if {$sink_parity == $parity} {
      lappend items [concat [pin_centre $pin] [list $pin]]
    }
  }
  if {![llength $items]} continue
  set items [drive_parts $items $leaf_limit [lindex $buffer_masters 0] $leaf_span]
  incr leaves [llength $items]
  while {[llength $items] > $branch_limit} {
    set items [drive_parts $items $branch_limit [lindex $buffer_masters 1]]
  }
  if {$parity} {
    set items [drive_parts $items $branch_limit $enable_inverter]
  }
  foreach item $items {
    [lindex $item 2] connect $enable_net
  }
}
puts "scan_stitch: [llength $repeaters] repeaters of scan_en removed, [llength $sinks] loads behind $leaves leaf cells, $tree_cells cells in all"

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------
# scan_en reaches every scan flop, clock gate and tile while both modes hold
# it constant, which repair may pass over. The case is lifted while repair
# runs, so that the enable keeps a buffer tree.
# Sign-off's extraction read the tree's slews up to 8 ps above the limit
# (run cluster-route-3), so the tree keeps a fifth of the limit in hand.
source [file join [file dirname [info script]] port_buffers.tcl]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Later repairs see the enable as a constant in both modes, and at the top
# they took its tree apart into one net of 1,499 loads with 4.8 ns of slew
# (run cluster-route-1). The tree built here is therefore kept as it is.
set kept 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  $net setDoNotTouch 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}
puts "scan_stitch: $kept repeaters of scan_en kept as built"
