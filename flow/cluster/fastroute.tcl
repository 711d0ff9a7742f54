# ============================================================================
# fastroute.tcl : routing layers and capacity of the top
# ============================================================================
# The channel crossings between the pockets carry only straight wires, which
# detailed routing packs closely, so the global router keeps no reserve there.

set plan [file join [file dirname [info script]] floorplan.py]

set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach line [split [exec python3 $plan crossings --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line name x1 y1 x2 y2
  foreach layer {M2 M4 M6} {
    set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer $layer -adjustment 0.05
  }
}
