# ============================================================================
# scan_stitch.tcl : stitch the scan flops into chains by location
# ============================================================================
# Each flop's QN feeds the next flop's SI, and QN holds the inverse of the
# stored bit, so every chain inverts at each flop.

# The flow sources this file inside a procedure, so its procedures share
# these globals.
global block port_buffer

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Order along bands of four rows
# ----------------------------------------------------------------------------
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {4 * $row_height}]

set ordered {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend ordered [list $band $along [$inst getName] $inst]
}
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set flops [llength $ordered]
if {$flops < $chains} {
  error "scan_stitch: $flops scan flops for $chains chains"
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
    # beside the pin, on the side away from the notch
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [expr {[$box xMin] - [$port_buffer getWidth]}] \
                        [expr {[$box yMin] - [$port_buffer getHeight]}]
    $buffer setPlacementStatus PLACED
  }
  $reader connect $chain_net
}

# the buffer master at the functional outputs
set port_buffer "NULL"
foreach pin [[[$block findBTerm out_valid] getNet] getITerms] {
  if {[$pin isOutputSignal]} {
    set port_buffer [[$pin getInst] getMaster]
  }
}
if {$port_buffer eq "NULL" || ![string match BUF* [$port_buffer getName]]} {
  error "scan_stitch: out_valid has no port buffer to copy"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "chain position flop"

set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$flops / $chains + ($chain < $flops % $chains ? 1 : 0)}]
  set members [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  set scan_in  [port_named "scan_in\[$chain\]"]
  set scan_out [port_named "scan_out\[$chain\]"]
  set driver_net [net_of $scan_in "scan_in\[$chain\]"]

  set position 0
  foreach member $members {
    set flop [lindex $member 3]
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
}
close $record
puts "scan_stitch: $flops scan flops on $chains chains"

# ----------------------------------------------------------------------------
# Repair of the new nets
# ----------------------------------------------------------------------------
# The chain nets are new, and scan_en reaches every scan flop and clock gate
# while both modes hold it constant, which repair may pass over. The case is
# lifted while repair runs, so that the enable keeps a buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
