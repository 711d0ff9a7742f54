# ============================================================================
# floorplan.tcl : tiles in their orientations, blockages, scan flops
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [file join [file dirname [info script]] floorplan.py]

# ----------------------------------------------------------------------------
# Tiles by query
# ----------------------------------------------------------------------------
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
  # the database keeps the brackets of a flattened name escaped
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {\[([0-9]+)\]} $name -> index]} {
    error "floorplan: no tile index in [$inst getName]"
  }
  dict set tiles $index $inst
}
if {[dict size $tiles] != 8} {
  error "floorplan: [dict size $tiles] tiles of $::env(TILE_MASTER) found, not 8"
}

# ----------------------------------------------------------------------------
# Signal pins onto the routing tracks
# ----------------------------------------------------------------------------
# Horizontal pin layers set the shift in y and vertical ones the shift in x.
# Every pin layer of one direction must agree on it, or a tile has pins off
# its own grid.
proc track_shift {inst} {
  set block [ord::get_db_block]
  set shift {x 0 y 0}
  set fixed {}
  set seen {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        set box [$iterm getBBox]
        set grid [$block findTrackGrid $layer]
        if {[$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
          error "floorplan: pins of [$inst getName] on [$layer getName], a layer of several track patterns"
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set axis y
          lassign [$grid getGridPatternY 0] origin count step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          set axis x
          lassign [$grid getGridPatternX 0] origin count step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        set off [expr {(($centre - $origin) % $step + $step) % $step}]
        set move [expr {$off <= $step / 2 ? -$off : $step - $off}]
        set key "[$layer getName]:$axis"
        if {[dict exists $seen $key]} {
          if {[dict get $seen $key] != $move} {
            error "floorplan: pins of [$inst getName] on [$layer getName] are not on one track grid"
          }
          continue
        }
        dict set seen $key $move
        if {$axis in $fixed && [dict get $shift $axis] != $move} {
          error "floorplan: pin layers of [$inst getName] ask for different shifts in $axis"
        }
        lappend fixed $axis
        dict set shift $axis $move
      }
    }
  }
  return $shift
}

# ----------------------------------------------------------------------------
# Placement of the tiles
# ----------------------------------------------------------------------------
foreach line [split [exec python3 $plan tiles --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line index x y orient
  set inst [dict get $tiles $index]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr {round($x * $dbu) - [$box xMin]}]
  set y [expr {round($y * $dbu) - [$box yMin]}]
  $inst setLocation $x $y
  set shift [track_shift $inst]
  $inst setLocation [expr {$x + [dict get $shift x]}] [expr {$y + [dict get $shift y]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-18s %-4s at %.3f %.3f, moved %d %d nm onto the tracks" [$inst getName] \
    $orient [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [dict get $shift x] [dict get $shift y]]
}

# ----------------------------------------------------------------------------
# Blockages over the L
# ----------------------------------------------------------------------------
# The placers see the tile's view as a cover, so the L itself is closed to
# cells by hard blockages and the notch stays open. The L is the tile's M1
# obstruction, turned with the tile. A margin of 20 sites and 2 rows keeps
# the top's cells and rails clear of the tile's own.
set halo_x [expr {round($::env(TILE_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(TILE_HALO_Y) * $dbu)}]

proc l_boxes {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set box    [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set boxes {}
  foreach obs [$master getObstructions] {
    if {[[$obs getTechLayer] getName] ne "M1"} continue
    set x1 [$obs xMin]
    set y1 [$obs yMin]
    set x2 [$obs xMax]
    set y2 [$obs yMax]
    switch [$inst getOrient] {
      R0   { lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
      MX   { lappend boxes [list [expr {$x + $x1}] [expr {$y + $height - $y2}] [expr {$x + $x2}] [expr {$y + $height - $y1}]] }
      MY   { lappend boxes [list [expr {$x + $width - $x2}] [expr {$y + $y1}] [expr {$x + $width - $x1}] [expr {$y + $y2}]] }
      R180 { lappend boxes [list [expr {$x + $width - $x2}] [expr {$y + $height - $y2}] [expr {$x + $width - $x1}] [expr {$y + $height - $y1}]] }
      default { error "floorplan: orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
  }
  if {![llength $boxes]} {
    error "floorplan: [$master getName] has no M1 obstruction to take the L from"
  }
  return $boxes
}

set blockages 0
dict for {index inst} $tiles {
  foreach box [l_boxes $inst] {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create $block [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] \
                                  [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]
    incr blockages
  }
}
puts "floorplan: $blockages blockages over the tiles"

# ----------------------------------------------------------------------------
# Blockages over the channel crossings
# ----------------------------------------------------------------------------
# Every wire between the centre pocket and a side pocket runs in the stretch
# of the channel between them, and about 400 of them do on each side. Cells
# there took M2 from those wires (run cluster-pl-3), so the stretch holds
# none.
foreach line [split [exec python3 $plan crossings --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                                [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  puts "floorplan: no cells in the $name crossing, $x1 $y1 to $x2 $y2 um"
}

# ----------------------------------------------------------------------------
# Soft blockages over the channel stubs
# ----------------------------------------------------------------------------
# The pieces of the channels beyond the pockets lead only to the die's edge.
# Global placement put hub registers there, beside the side pockets and
# 230 um of wire from their queues (run cluster-cts-4), so it is kept out.
# Legalization may still use them for repair buffers.
foreach line [split [exec python3 $plan stubs --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line x1 y1 x2 y2
  set stub [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                                          [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $stub setSoft
}
puts "floorplan: soft blockages over the channel stubs"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(SCAN_SWAP_TCL)
