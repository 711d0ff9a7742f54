# ============================================================================
# scan_reorder.tcl : reorder the scan chains by clock tree leaf
# ============================================================================
# Chains stitched after global placement cross leaves of the clock tree, and
# every step from one leaf to another needs a hold buffer in shift (about
# half of all scan inputs). They are stitched again by leaf once the tree is
# built, with the same ports and equal lengths.

# The flow sources this file inside a procedure, so its procedures share
# these globals.
global block

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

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

# the port at the start of the repeaters in front of a pin, if any
proc port_behind {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Chain ends and leaves of the tree
# ----------------------------------------------------------------------------
set flops {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set scan_input [$inst findITerm SI]
  set port [port_behind $scan_input]
  if {[string match scan_in* $port]} {
    dict set heads $port [[$scan_input getNet] getName]
  }
}
if {[dict size $heads] != $chains} {
  error "scan_reorder: found [dict size $heads] chain heads for $chains chains"
}

# the buffer input that feeds each scan output, at the end of its repeaters
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set reader [tail_reader $port]
  if {$reader eq "NULL"} {
    error "scan_reorder: scan_out\[$chain\] has no buffer"
  }
  dict set tails $chain $reader
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set leaves {}
foreach flop $flops {
  set driver [driver_of [[$flop findITerm CLK] getNet]]
  set leaf [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
  dict lappend leaves $leaf $flop
}

# ----------------------------------------------------------------------------
# Order by leaves in bands of 20 rows, flops in bands of 2 rows
# ----------------------------------------------------------------------------
proc serpentine {items height} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {int($y / $height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

set leaf_points {}
dict for {leaf members} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $members {
    lassign [$flop getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  lappend leaf_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $leaf]
}

set ordered {}
foreach point [serpentine $leaf_points [expr {20 * $row_height}]] {
  set points [lmap flop [dict get $leaves [lindex $point 2]] {
    concat [$flop getLocation] [list $flop]
  }]
  foreach point [serpentine $points [expr {2 * $row_height}]] {
    lappend ordered [lindex $point 2]
  }
}

# ----------------------------------------------------------------------------
# Stitching again
# ----------------------------------------------------------------------------
set loose {}
foreach flop $flops {
  set scan_input [$flop findITerm SI]
  set net [$scan_input getNet]
  $scan_input disconnect
  if {$net ne "NULL"} {
    lappend loose [$net getName]
  }
}
dict for {chain reader} $tails {
  lappend loose [[$reader getNet] getName]
  $reader disconnect
}
set head_nets [dict values $heads]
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

set record [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
puts $record "chain position flop leaf"
set total [llength $ordered]
set start 0
set steps 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set net [$block findNet [dict get $heads "scan_in\[$chain\]"]]
  set last_leaf ""
  for {set position 0} {$position < $length} {incr position} {
    set flop [lindex $ordered [expr {$start + $position}]]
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
    puts $record "$chain $position [$flop getName] $leaf"
  }
  [dict get $tails $chain] connect $net
  incr start $length
}
close $record
puts "scan_reorder: $total scan flops on $chains chains, $steps runs of one leaf, $removed repeaters removed"
