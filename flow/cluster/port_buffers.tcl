# ============================================================================
# port_buffers.tcl : buffers between input ports and logic
# ============================================================================
# Sourced after global placement. The ports keep no buffers of the flow's
# own, whose places were the channels, but an input that reaches logic other
# than registers must meet a buffer first. Each such port gets one, at the
# centre of its loads, which takes all of them. Later repairs took 34 of
# them out again as buffers that gained no time (run cluster-route-4), so
# they are kept as placed here.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
if {$master eq "NULL"} {
  error "port_buffers: no BUFx4f_ASAP7_75t_L"
}

set buffered 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$port getName] in {clk fab_clk scan_en}} continue
  set loads {}
  set logic 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lappend loads $pin
    set cell [[$pin getInst] getMaster]
    if {![string match SDF* [$cell getName]] && ![string match DFF* [$cell getName]]} {
      incr logic
    }
  }
  if {!$logic} continue

  set sum_x 0
  set sum_y 0
  foreach pin $loads {
    set box [$pin getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set name [string map {[ _ ] _} [$port getName]]
  set buffer [odb::dbInst_create $block $master "port_buffer_$name"]
  set buffered_net [odb::dbNet_create $block "port_buffered_$name"]
  if {$buffer eq "NULL" || $buffered_net eq "NULL"} {
    error "port_buffers: a buffer for [$port getName] exists already"
  }
  foreach pin $loads {
    $pin disconnect
    $pin connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr buffered
}
puts "port_buffers: $buffered input ports buffered before their logic"
