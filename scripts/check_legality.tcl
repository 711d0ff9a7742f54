# ============================================================================
# check_legality.tcl : legality of the top's own cells
# ============================================================================
# Reads LEGAL_LEFS (technology LEF first), the tile's view LEGAL_VIEW and the
# top's DEF LEGAL_DEF. Ends with "check_legality: pass" or exits 1.

proc fail {message} {
  puts "check_legality: $message"
  puts "check_legality: FAIL"
  exit 1
}

foreach name {LEGAL_LEFS LEGAL_VIEW LEGAL_DEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(LEGAL_LEFS) [list $::env(LEGAL_VIEW) $::env(LEGAL_DEF)]] {
  if {![file readable $path]} {
    fail "no file $path"
  }
}

# ----------------------------------------------------------------------------
# Kit, tile view and layout
# ----------------------------------------------------------------------------
set db [ord::get_db]
foreach lef $::env(LEGAL_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "could not read $lef: $message"
  }
}
set kit_libs [$db getLibs]
if {[catch {read_lef $::env(LEGAL_VIEW)} message]} {
  fail "could not read $::env(LEGAL_VIEW): $message"
}
set view_libs {}
foreach lib [$db getLibs] {
  if {$lib ni $kit_libs} {
    lappend view_libs $lib
  }
}
if {[llength $view_libs] != 1 || [llength [[lindex $view_libs 0] getMasters]] != 1} {
  fail "the view $::env(LEGAL_VIEW) does not hold exactly one macro"
}
set tile_master [lindex [[lindex $view_libs 0] getMasters] 0]

# The obstacles carry no pins and no edge types, so the blocked-layers and
# edge-spacing tests of the tiles themselves are not repeated. Both can only
# fail for a tile with a signal pin on M1 to M3 or with edge types.
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 3} {
        fail "pin [$mterm getName] of [$tile_master getName] is on [$layer getName], whose blocked-layers test is not repeated"
      }
    }
  }
}
set handle [open $::env(LEGAL_VIEW)]
set view_text [read $handle]
close $handle
if {[string first EDGETYPE $view_text] >= 0} {
  fail "$::env(LEGAL_VIEW) gives the tile edge types, whose spacing test is not repeated"
}

if {[catch {read_def $::env(LEGAL_DEF)} message]} {
  fail "could not read $::env(LEGAL_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design read from $::env(LEGAL_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Tiles and their Ls
# ----------------------------------------------------------------------------
# The L is the view's M1 obstruction, as the floorplan's blockages take it.
proc l_boxes {inst} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set box    [$inst getBBox]
  set x      [$box xMin]
  set y      [$box yMin]
  set boxes  {}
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
      default { fail "orientation [$inst getOrient] of [$inst getName] is not handled" }
    }
  }
  if {![llength $boxes]} {
    fail "[$master getName] has no M1 obstruction to take the L from"
  }
  return $boxes
}

set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} continue
  if {![$inst isPlaced]} {
    fail "tile [$inst getName] is not placed"
  }
  # the database keeps the brackets of a flattened name escaped
  dict set tiles [string map {\\ {}} [$inst getName]] [list $inst [l_boxes $inst]]
}
if {![dict size $tiles]} {
  fail "no instance of [$tile_master getName] in $::env(LEGAL_DEF)"
}

# ----------------------------------------------------------------------------
# Obstacles in place of the tiles
# ----------------------------------------------------------------------------
# Each rectangle of an L becomes a fixed block of its own size. A tile kept
# as a block would fail the padding test over its notch, and kept as a
# cover it is no obstacle at all.
set obstacle_lib [odb::dbLib_create $db legality_obstacles [$db getTech]]
set obstacles 0
dict for {name entry} $tiles {
  lassign $entry inst boxes
  odb::dbInst_destroy $inst
  set index 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set obstacle "${name}_l$index"
    set master [odb::dbMaster_create $obstacle_lib $obstacle]
    $master setWidth [expr {$x2 - $x1}]
    $master setHeight [expr {$y2 - $y1}]
    $master setType BLOCK
    $master setFrozen
    set placed [odb::dbInst_create $block $master $obstacle]
    $placed setLocation $x1 $y1
    $placed setPlacementStatus FIRM
    puts [format "obstacle: %-22s %10.3f %10.3f %10.3f %10.3f" $obstacle \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
      [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
    incr index
    incr obstacles
  }
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] || [$master isEndCap]} {
    incr cells
  }
}
if {!$cells} {
  fail "no standard cell in $::env(LEGAL_DEF)"
}

# ----------------------------------------------------------------------------
# Legality check
# ----------------------------------------------------------------------------
set stopped [catch {check_placement -verbose} message]

# failures of each test, from the markers that the check leaves
set tests {
  placed         {Placement failures}
  in_rows        In_rows_failures
  overlap        Overlap_failures
  padding        Padding_failures
  site_aligned   Site_alignment_failures
  one_site_gap   One_site_gap_failures
  region         Region_placement_failures
  edge_spacing   Cell_edge_spacing_failures
  blocked_layers Blocked_layers_failures
}
set counts {}
dict for {test category} $tests {
  dict set counts $test 0
}
set unknown {}
set category [$block findMarkerCategory DPL]
if {$category ne "NULL"} {
  foreach sub [$category getMarkerCategories] {
    set found 0
    dict for {test name} $tests {
      if {[$sub getName] eq $name} {
        dict set counts $test [$sub getMarkerCount]
        set found 1
      }
    }
    if {!$found} {
      lappend unknown [$sub getName]
    }
  }
}
set failures [tcl::mathop::+ {*}[dict values $counts]]

puts "FIGURE tiles [dict size $tiles]"
puts "FIGURE obstacles $obstacles"
puts "FIGURE cells_checked $cells"
dict for {test count} $counts {
  puts "FIGURE $test $count"
}

if {[llength $unknown]} {
  fail "failures of an unknown test: [join $unknown {, }]"
}
if {$stopped && ![string match "*DPL-0033*" $message]} {
  fail "check_placement stopped: $message"
}
if {$stopped != ($failures > 0)} {
  fail "check_placement returned '$message' with $failures failures counted"
}
if {$failures} {
  puts "check_legality: FAIL"
  exit 1
}
puts "check_legality: pass"
