# ============================================================================
# tapcell.tcl : rows cut around the tiles, taps and end caps
# ============================================================================
# The tiles are covers to the placers, so the stock row cutting does not see
# them. Rows are cut here around the hard blockages over the L, and pieces
# shorter than a tap pitch are dropped.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set holes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $holes]} {
  error "tapcell: no hard blockages to cut the rows around"
}

set min_sites $::env(CLUSTER_ROW_MIN_SITES)
set pieces {}
set dropped 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set site  [$row getSite]
  set step  [$site getWidth]
  set y1    [$box yMin]
  set y2    [$box yMax]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hy2 <= $y1 || $hy1 >= $y2} continue
    set next {}
    foreach span $spans {
      lassign $span sx1 sx2
      if {$hx2 <= $sx1 || $hx1 >= $sx2} {
        lappend next $span
        continue
      }
      # whole sites on either side of the hole
      if {$hx1 > $sx1} {
        lappend next [list $sx1 [expr {$sx1 + (($hx1 - $sx1) / $step) * $step}]]
      }
      if {$hx2 < $sx2} {
        lappend next [list [expr {$sx1 + (($hx2 - $sx1 + $step - 1) / $step) * $step}] $sx2]
      }
    }
    set spans $next
  }
  foreach span $spans {
    lassign $span sx1 sx2
    set count [expr {($sx2 - $sx1) / $step}]
    if {$count < $min_sites} {
      incr dropped
      continue
    }
    lappend pieces [list [$row getName] $site $sx1 $y1 [$row getOrient] $count $step]
  }
  odb::dbRow_destroy $row
}

set index 0
foreach piece $pieces {
  lassign $piece name site x y orient count step
  odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $count $step
  incr index
}
puts "tapcell: [llength $pieces] row pieces around [llength $holes] blockages, $dropped short pieces dropped"

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
