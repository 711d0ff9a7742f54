# ============================================================================
# eco_place.tcl : new cells placed beside their logic, the rest locked
# ============================================================================

source [file join [file dirname [info script]] eco_common.tcl]

read_db $::env(ECO_INPUT_DB)
set block [ord::get_db_block]
set added [eco_read_list $::env(ECO_REPORTS)/added.txt]

# ----------------------------------------------------------------------------
# Start points
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the cells it connects to, over a
# few rounds, so that a chain of new gates lies between its flops.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position [dict create]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name"
  }
  dict set position $name {}
}

for {set round 0} {$round < 8} {incr round} {
  foreach name $added {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set other_name [$neighbour getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $position $other_name]} {
          set place [dict get $position $other_name]
          if {$place eq {}} {
            continue
          }
        } else {
          set place [cell_centre $neighbour]
        }
        incr sum_x [lindex $place 0]
        incr sum_y [lindex $place 1]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

foreach name $added {
  set place [dict get $position $name]
  if {$place eq {}} {
    eco_fail "$name connects to no placed cell"
  }
  set inst [$block findInst $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Fillers go first, and every cell that was placed before is locked, so that
# only the new cells take sites.
remove_fillers

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
check_placement -verbose

foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Displacement of the new cells
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
set moves {}
foreach name $added {
  set inst [$block findInst $name]
  set place [dict get $position $name]
  set location [$inst getLocation]
  set distance [expr {(abs([lindex $location 0] - [lindex $place 0]) + abs([lindex $location 1] - [lindex $place 1])) / double($dbu)}]
  lappend moves [list $name [format %.2f $distance]]
}
eco_write_list $::env(ECO_REPORTS)/placed.txt $moves
puts "ECO place: [llength $added] cells placed, [llength $locked] locked"

write_db $::env(ECO_DB)
