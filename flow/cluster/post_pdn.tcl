# ============================================================================
# post_pdn.tcl : via arrays and rail ends of the top's grid, then the ports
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

# ----------------------------------------------------------------------------
# Rail ends short of a strap
# ----------------------------------------------------------------------------
# Rows stop at the tiles' halo, and where the last M5 strap of a net lies
# in that halo the rails end just short of it, fed from one end over their
# last 5 um: a BUFx16f clock buffer at such a tip read 1.03 % of drop in
# run cluster-route-12, and a solve of that layout with a stack added on
# the next strap read 0.72 %. A rail that ends at most 0.4 um short of a
# strap of its own net is drawn on over the strap, and the stack of the
# rail's nearest strap is copied onto it. Nothing is drawn on a tile's L.

proc rail_overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# Obstructions of the hardened blocks on M1 and M2, in the top's frame.
proc rail_block_obstructions {block} {
  set obs {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {BLOCK COVER}} continue
    set transform [$inst getTransform]
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] ni {M1 M2}} continue
      set rect [$box getBox]
      $transform apply $rect
      lappend obs [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $obs
}

proc extend_rail_ends {block reach} {
  set tech [ord::get_db_tech]
  set obstructions [rail_block_obstructions $block]
  set extended 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set straps {}
    set rails {}
    set shapes {}
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box isVia]} {
          lappend shapes [list $box $rect]
          continue
        }
        set layer [[$box getTechLayer] getName]
        set type [$box getWireShapeType]
        if {$layer eq "M5" && $type eq "STRIPE"} {
          lappend straps $rect
        } elseif {$layer eq "M1" && $type eq "FOLLOWPIN"} {
          lappend rails $rect
        } elseif {$layer in {M3 M4}} {
          lappend shapes [list $box $rect]
        }
      }
    }
    set new_wire ""
    foreach rail $rails {
      lassign $rail rx1 ry1 rx2 ry2
      set ry [expr {($ry1 + $ry2) / 2}]
      # The straps that this rail crosses and that carry a stack on it.
      set fed {}
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sx1 < $rx1 || $sx2 > $rx2 || $sy1 > $ry1 || $sy2 < $ry2} continue
        set stack {}
        foreach shape $shapes {
          lassign $shape box rect
          lassign $rect x1 y1 x2 y2
          if {$x1 >= $sx1 && $x2 <= $sx2 && $y1 <= $ry && $y2 >= $ry} {
            lappend stack $shape
          }
        }
        if {[llength $stack] > 0} {
          lappend fed [list $sx1 $sx2 $stack]
        }
      }
      if {[llength $fed] == 0} continue
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy1 > $ry1 || $sy2 < $ry2} continue
        if {$sx1 > $rx2 && $sx1 - $rx2 <= $reach} {
          set ext [list $rx2 $ry1 $sx2 $ry2]
          set near [lindex [lsort -integer -decreasing -index 0 $fed] 0]
        } elseif {$sx2 < $rx1 && $rx1 - $sx2 <= $reach} {
          set ext [list $sx1 $ry1 $rx1 $ry2]
          set near [lindex [lsort -integer -increasing -index 0 $fed] 0]
        } else {
          continue
        }
        set blocked 0
        foreach ob $obstructions {
          if {[rail_overlaps $ext $ob]} { set blocked 1; break }
        }
        if {$blocked} continue
        if {$new_wire eq ""} {
          set new_wire [odb::dbSWire_create $net ROUTED]
        }
        lassign $ext ex1 ey1 ex2 ey2
        foreach layer {M1 M2} {
          odb::dbSBox_create $new_wire [$tech findLayer $layer] $ex1 $ey1 $ex2 $ey2 FOLLOWPIN
        }
        set dx [expr {$sx1 - [lindex $near 0]}]
        foreach shape [lindex $near 2] {
          lassign $shape box rect
          lassign $rect x1 y1 x2 y2
          set type [$box getWireShapeType]
          if {[$box isVia]} {
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] vx vy
            odb::dbSBox_create $new_wire $via [expr {$vx + $dx}] $vy $type
          } else {
            odb::dbSBox_create $new_wire [$box getTechLayer] [expr {$x1 + $dx}] $y1 [expr {$x2 + $dx}] $y2 $type
          }
        }
        incr extended
      }
    }
  }
  return $extended
}

puts "post_pdn: [extend_rail_ends $block 400] rail ends drawn on over a strap"

source [file join [file dirname [info script]] pins.tcl]
