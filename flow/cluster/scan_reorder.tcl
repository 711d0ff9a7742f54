# ============================================================================
# scan_reorder.tcl : the top's chains reordered by clock tree leaf
# ============================================================================
# Chains 8 to 11, stitched by location after global placement, crossed
# leaves of the tree, and 12,736 scan inputs then missed hold at FF (run
# cluster-cts-1). They are stitched again in the order of the built tree,
# between the same ports. Chains 0 to 7 run through the tiles and stay.

# The flow sources this file inside a procedure, so its procedures share
# these globals.
global block arrival end_window

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tracing through buffers
# ----------------------------------------------------------------------------
proc is_repeater {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name]}
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

# The input of the repeater nearest the chain on the way to a scan output.
# The walk stops at a repeater whose output feeds anything else, because
# repair may have put the chain's last buffers on functional nets too, and
# moving such a buffer would move those loads to the new last flop.
proc tail_reader {port} {
  set reader "NULL"
  set net [$port getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
    set sinks [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks != 1} break
    set reader [[$driver getInst] findITerm A]
    set net [$reader getNet]
  }
  return $reader
}

# ----------------------------------------------------------------------------
# Chains of the placement
# ----------------------------------------------------------------------------
set groups [dict create core {8 9 10} fabric {11}]
set members [dict create]
set record [open $::env(REPORTS_DIR)/scan_chains.txt]
gets $record
while {[gets $record line] >= 0} {
  lassign $line chain position name
  dict lappend members $chain $name
}
close $record

set heads {}
set tails {}
dict for {group chains} $groups {
  foreach chain $chains {
    if {![dict exists $members $chain]} {
      error "scan_reorder: chain $chain is not in the placement's record"
    }
    set first [$block findInst [lindex [dict get $members $chain] 0]]
    if {$first eq "NULL"} {
      error "scan_reorder: no flop [lindex [dict get $members $chain] 0]"
    }
    dict set heads $chain [[$first findITerm SI] getNet]

    # the repeater input that feeds the scan output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set reader [tail_reader $port]
    if {$reader eq "NULL"} {
      error "scan_reorder: scan_out\[$chain\] has no buffer"
    }
    dict set tails $chain $reader
  }
}

# ----------------------------------------------------------------------------
# Order by the clock tree, depth first and latest clock first
# ----------------------------------------------------------------------------
# A scan path that steps to an earlier clock gains that skew as hold slack,
# and one that steps to a later clock loses it. Ordered by leaf centres in
# bands, 847 of the 1,150 steps between leaves took hold buffers (run
# cluster-route-10). The tree is now walked depth first, so that a chain
# moves between sibling branches, and at each node the branches and flops
# are taken latest first, by their clock arrival after the tree is built.
set arrival [dict create]
foreach cell [get_cells -filter "ref_name =~ SDF*"] {
  set value [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_min_rise]
  if {![string is double -strict $value]} {
    error "scan_reorder: no clock arrival at [get_full_name $cell]"
  }
  dict set arrival [string map {\\ {}} [get_full_name $cell]] $value
}

proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  error "scan_reorder: the clock passes [$inst getName] ($master)"
}

proc tree_order {flops} {
  global arrival
  set children [dict create]
  set key [dict create]
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    if {![dict exists $arrival $name]} {
      error "scan_reorder: no clock arrival for $name"
    }
    dict set key $flop [dict get $arrival $name]
    set node $flop
    set pin [$flop findITerm CLK]
    while {1} {
      set driver [driver_of [$pin getNet]]
      set parent [expr {$driver eq "NULL" ? "port" : [$driver getInst]}]
      set known [dict exists $children $parent]
      dict lappend children $parent $node
      if {$known || $parent eq "port"} break
      set node $parent
      set pin [clock_input $parent]
    }
  }
  return [branch_order port children key]
}

proc branch_order {node children_name key_name} {
  upvar $children_name children $key_name key
  if {![dict exists $children $node]} {
    return [list $node]
  }
  set keyed {}
  foreach child [dict get $children $node] {
    set order [branch_order $child children key]
    set latest [dict get $key [lindex $order 0]]
    foreach flop $order {
      set latest [expr {max($latest, [dict get $key $flop])}]
    }
    lappend keyed [list $latest $order]
  }
  set ordered {}
  foreach entry [lsort -real -decreasing -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Cutting the old chains
# ----------------------------------------------------------------------------
# Scan inputs are cut first, then repeaters left without loads go.
set loose {}
set group_flops [dict create]
dict for {group chains} $groups {
  set flops {}
  foreach chain $chains {
    foreach name [dict get $members $chain] {
      set flop [$block findInst $name]
      if {$flop eq "NULL"} {
        error "scan_reorder: no flop $name"
      }
      lappend flops $flop
      set scan_input [$flop findITerm SI]
      set net [$scan_input getNet]
      $scan_input disconnect
      if {$net ne "NULL"} {
        lappend loose [$net getName]
      }
    }
  }
  dict set group_flops $group $flops
}
dict for {chain reader} $tails {
  lappend loose [[$reader getNet] getName]
  $reader disconnect
}
set head_nets [lmap net [dict values $heads] { $net getName }]
set removed 0
while {[llength $loose]} {
  set name [lindex $loose 0]
  set loose [lrange $loose 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $head_nets} continue
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} continue
  set inst [$driver getInst]
  set input_net [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input_net ne "NULL"} {
    lappend loose [$input_net getName]
  }
}

# ----------------------------------------------------------------------------
# First and last flop of a chain
# ----------------------------------------------------------------------------
# The last flop drives its scan output in both modes, and the first takes its
# scan input, so both count among the port registers, whose clocks must
# arrive with the rest of the hub's. Chain 9 ended in a side pocket, 131 ps
# after the mean at SS against 59 allowed (run cluster-route-7), and chain
# 10 then started there. Each chain now ends and starts on a flop of its
# group in the centre pocket near its scan ports. Taken from the chain's
# own part of the tree order, the nearest were flops right below a clock
# gate, and the status registers then lay 68 ps after the port registers'
# mean at SS (run cluster-cells-2), so the ends are taken from the whole
# group before it is cut into chains, among flops clocked within 20 ps at
# FF of the registers that drive the group's other outputs. The first stage
# of a synchronizer takes neither place.
set plan [file join [file dirname [info script]] floorplan.py]
set centre {}
set dbu [$block getDbUnitsPerMicron]
foreach line [split [exec python3 $plan pockets --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  if {$name eq "centre"} {
    set centre [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  }
}
if {![llength $centre]} {
  error "scan_reorder: floorplan.py gave no centre pocket"
}

proc flop_arrival {flop} {
  global arrival
  dict get $arrival [string map {\\ {}} [$flop getName]]
}

# the register behind an output port, through repeaters, or NULL
proc port_register {port} {
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

set end_window 20.0
set targets [dict create]
dict for {group flops} $group_flops {
  set members [dict create]
  foreach flop $flops {
    dict set members $flop 1
  }
  set sum 0.0
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT" || [string match scan_out* [$port getName]]} continue
    set register [port_register $port]
    if {$register eq "NULL" || ![dict exists $members $register]} continue
    set sum [expr {$sum + [flop_arrival $register]}]
    incr count
  }
  if {!$count} {
    error "scan_reorder: no output port register among the $group flops"
  }
  dict set targets $group [expr {$sum / $count}]
}

# 1 when a clock gate lies between the flop and its clock port
proc behind_gate {flop} {
  set pin [$flop findITerm CLK]
  while {1} {
    set driver [driver_of [$pin getNet]]
    if {$driver eq "NULL"} {
      return 0
    }
    set parent [$driver getInst]
    if {[string match ICG* [[$parent getMaster] getName]]} {
      return 1
    }
    set pin [clock_input $parent]
  }
}

# A flop on a plain branch is taken before one behind a clock gate, then the
# flop clocked nearest the target, and distance to the port only breaks ties
# within a picosecond. Taken by distance within the window, a head behind a
# clock gate lay 79 ps after the port registers' mean at SS on the routed
# top (build of ede6b4d), since a gated branch drifts further from the
# tree's estimate than a plain one does.
proc nearest_flop {links port centre target} {
  global block end_window
  lassign $centre x1 y1 x2 y2
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set best {}
  foreach flop $links {
    if {[string match *stage1* [$flop getName]]} continue
    set skew [expr {round(abs([flop_arrival $flop] - $target))}]
    if {$skew > $end_window} continue
    lassign [$flop getLocation] x y
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set cost [list [behind_gate $flop] $skew $distance]
    if {![llength $best] || [cost_below $cost [lrange $best 0 2]]} {
      set best [concat $cost [list $flop]]
    }
  }
  if {![llength $best]} {
    error "scan_reorder: no flop for $port in the centre pocket within $end_window ps of [format %.1f $target]"
  }
  return [lindex $best 3]
}

proc cost_below {cost other} {
  foreach value $cost reference $other {
    if {$value < $reference} {
      return 1
    }
    if {$value > $reference} {
      return 0
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Stitching again
# ----------------------------------------------------------------------------
set out [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $out "chain position flop leaf"
set steps 0
set total 0
dict for {group chains} $groups {
  set ordered [tree_order [dict get $group_flops $group]]

  # Falling-edge flops lead the group's first chain. Behind a rising-edge
  # flop, one would copy its neighbour within the same shift cycle, and the
  # chain would shift one cycle short for each of them.
  set falling {}
  foreach flop $ordered {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      lappend falling $flop
    }
  }
  foreach flop $falling {
    set ordered [lsearch -all -inline -not -exact $ordered $flop]
  }

  set ends [dict create]
  foreach chain $chains {
    set tail [nearest_flop $ordered "scan_out\[$chain\]" $centre [dict get $targets $group]]
    set ordered [lsearch -all -inline -not -exact $ordered $tail]
    set head [nearest_flop $ordered "scan_in\[$chain\]" $centre [dict get $targets $group]]
    set ordered [lsearch -all -inline -not -exact $ordered $head]
    dict set ends $chain [list $head $tail]
  }
  set count [llength $chains]
  set flops [llength $ordered]
  set start 0
  foreach chain $chains {
    set index [lsearch $chains $chain]
    set length [expr {$flops / $count + ($index < $flops % $count ? 1 : 0)}]
    set links [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    lassign [dict get $ends $chain] head tail
    set links [concat $falling [list $head] $links [list $tail]]
    set falling {}

    # the scan input's buffer follows the first flop
    set net [dict get $heads $chain]
    set buffer [driver_of $net]
    if {$buffer ne "NULL" && [is_repeater [$buffer getInst]]} {
      set box [[[lindex $links 0] findITerm SI] getBBox]
      [$buffer getInst] setLocation [$box xMin] [$box yMin]
      [$buffer getInst] setPlacementStatus PLACED
    }
    set last_leaf ""
    set position 0
    foreach flop $links {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_cts_$position"]
        [$flop findITerm QN] connect $net
      }
      set leaf [[[driver_of [[$flop findITerm CLK] getNet]] getInst] getName]
      if {$leaf ne $last_leaf} {
        incr steps
      }
      set last_leaf $leaf
      puts $out "$chain $position [$flop getName] $leaf"
      incr position
    }
    [dict get $tails $chain] connect $net
    incr total $position
  }
}
close $out
puts "scan_reorder: $total scan flops of the top on chains 8 to 11, $steps runs of one leaf, $removed repeaters removed"
