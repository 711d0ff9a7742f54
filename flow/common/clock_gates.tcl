# ============================================================================
# clock_gates.tcl : SLVT clock gates, the root beside the clock pin
# ============================================================================
# The whole tree hangs behind one root gate, enabled from the clk_en port.
# Its gating check gets the port budget less the tree's insertion delay, so
# every clock gate takes the SLVT cell of its size, and the root gate moves
# into the row beside the clock pin before legalization, in the next size up.

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# the clock gate on the clock port's own net
set root_gate "NULL"
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [[$pin getMTerm] getName] eq "CLK"} {
    set root_gate $inst
  }
}
if {$root_gate eq "NULL"} {
  error "clock_gates: no clock gate on the net of clk"
}

# SLVT for every clock gate
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx([0-9]+)_ASAP7_75t_[A-Z]+$} $name -> size]} continue
  if {$inst eq $root_gate} {
    set size [expr {max($size, 2)}]
  }
  set master [$db findMaster ICGx${size}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    error "clock_gates: no SLVT clock gate of size $size"
  }
  if {[$master getName] ne $name} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "clock_gates: $swapped clock gates swapped to SLVT"

# nearest row below or beside the pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set best_row "NULL"
set best_gap 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
  set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  if {$best_row eq "NULL" || $gap < $best_gap} {
    set best_row $row
    set best_gap $gap
  }
}
if {$best_row eq "NULL"} {
  error "clock_gates: no row below the clock pin"
}

set site_width [[$best_row getSite] getWidth]
set row_box [$best_row getBBox]
set width [[$root_gate getMaster] getWidth]
set x [expr {$pin_x - $width / 2}]
set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
set x [expr {min(max($x, [$row_box xMin]), [$row_box xMax] - $width)}]
$root_gate setOrient [$best_row getOrient]
$root_gate setLocation $x [$row_box yMin]
$root_gate setPlacementStatus PLACED
puts "clock_gates: [$root_gate getName] at [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {[$row_box yMin] / double([$block getDbUnitsPerMicron])}] um"
