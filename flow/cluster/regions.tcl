# ============================================================================
# regions.tcl : hub and outer dispatch nodes held in their pockets
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set plan  [file join [file dirname [info script]] floorplan.py]

# ----------------------------------------------------------------------------
# Pockets
# ----------------------------------------------------------------------------
set pockets {}
foreach line [split [exec python3 $plan pockets --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  dict set pockets $name [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
                               [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# The hub (FIFOs, dispatcher, merger, queues, reset logic, the four middle
# dispatch nodes and the queue-side stage of each outer node) belongs to the
# centre pocket. An outer tile is one in the first or last column. Its node's
# queue-side input stage, the first register of its freed-slot pipe and its
# cfg_error register belong to the hub, the rest of the node to the side
# pocket next to its tile. Registers and clock gates are sorted by name.
# Logic cells carry no hierarchy in their names, so they join the pocket of
# the cells they are wired to.
proc starts_with {name prefix} {
  expr {[string range $name 0 [string length $prefix]-1] eq $prefix}
}

set columns 4
set side_of {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master getName] eq $::env(TILE_MASTER)} continue
  # the database keeps the brackets of a flattened name escaped
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] < 0} {
    lappend logic $inst
    continue
  }
  set side centre
  if {[regexp {^g_tile\[([0-9]+)\]\.u_node\.} $name -> index]} {
    set column [expr {$index % $columns}]
    set node "g_tile\[$index\].u_node."
    set queue_side [expr {[starts_with $name "${node}g_in_stage\[0\]."] ||
                          [starts_with $name "${node}freed_pipe\[0\]"] ||
                          [starts_with $name "${node}cfg_error"]}]
    if {$column == 0 && !$queue_side} {
      set side left
    } elseif {$column == $columns - 1 && !$queue_side} {
      set side right
    }
  }
  dict set side_of $inst $side
}

# A logic cell joins the pocket of the sorted cells nearest to it in the
# netlist, counted in cells along nets of up to 32 pins, so that clocks,
# resets and enables don't pull. The search runs from all sorted cells at
# once, level by level, and a cell reached in the same level from two pockets
# joins the hub. An earlier rule gave a cell the side pocket whenever any
# neighbour was there, and the side pockets then drew in hub logic between
# the dispatcher and the outer queues, 400 ps of wire away (run
# cluster-cts-3).
set frontier [dict keys $side_of]
set unsorted [dict create]
foreach inst $logic {
  dict set unsorted $inst 1
}
while {[llength $frontier] && [dict size $unsorted]} {
  set reached [dict create]
  foreach inst $frontier {
    set side [dict get $side_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 32} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {![dict exists $unsorted $neighbour]} continue
        dict set reached $neighbour $side 1
      }
    }
  }
  set frontier {}
  dict for {inst sides} $reached {
    set side [expr {[dict size $sides] == 1 ? [lindex [dict keys $sides] 0] : "centre"}]
    dict set side_of $inst $side
    dict unset unsorted $inst
    lappend frontier $inst
  }
}
dict for {inst unused} $unsorted {
  dict set side_of $inst centre
}

set members {centre {} left {} right {}}
dict for {inst side} $side_of {
  dict lappend members $side $inst
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Only the pockets named in CLUSTER_REGIONS become regions. The placer keeps
# every other cell out of a region, so a region over the hub would push its
# port and repair buffers into the channels.
dict for {side insts} $members {
  if {$side ni $::env(CLUSTER_REGIONS)} {
    puts "regions: [llength $insts] cells belong to the $side pocket, held by their wiring"
    continue
  }
  if {![llength $insts]} {
    error "regions: no cell found for the $side pocket"
  }
  set region [odb::dbRegion_create $block pocket_$side]
  lassign [dict get $pockets $side] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region group_$side]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "regions: [llength $insts] cells held in the $side pocket"
}
