# ============================================================================
# post_pdn.tcl : via arrays of the top's grid, then the ports
# ============================================================================
# Where a pocket's M6 strap starts under an M7 strap at a tile's edge, the
# top's grid and the tiles' grid each put an M6-M7 via array on the
# overlap, and the narrow arrays of the second sat beside the cuts of the
# first at less than the cut spacing (160 markers in run cluster-route-1).
# An array that lies inside another of the same net and layers goes.

set block [ord::get_db_block]
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set vias {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lappend vias [list $box [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach small $vias {
    lassign $small box name x1 y1 x2 y2
    if {![string match via6_7_* $name]} continue
    foreach large $vias {
      lassign $large other other_name ox1 oy1 ox2 oy2
      if {$other eq $box || ![string match via6_7_* $other_name]} continue
      if {($x2 - $x1) * ($y2 - $y1) >= ($ox2 - $ox1) * ($oy2 - $oy1)} continue
      if {$x1 >= $ox1 && $y1 >= $oy1 && $x2 <= $ox2 && $y2 <= $oy2} {
        odb::dbSBox_destroy $box
        incr removed
        break
      }
    }
  }
}
puts "post_pdn: $removed M6-M7 via arrays inside larger ones removed"

source [file join [file dirname [info script]] pins.tcl]
