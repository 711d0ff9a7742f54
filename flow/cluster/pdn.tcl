# ============================================================================
# pdn.tcl : power grid of the cluster, M1 to M9
# ============================================================================
# The bumps are the grid's only feed.

set plan [file join [file dirname [info script]] floorplan.py]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# straps in the pockets and channels, one pair every 20 rows
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.35
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.35

# straps over everything, every 10.8 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.80 -offset 2.00

# bump straps on M8 and M9, one pair under each bump row and column
foreach line [split [exec python3 $plan straps --lef $::env(TILE_VIEW_LEF)] "\n"] {
  lassign $line layer offset pitch width gap
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $gap -pitch $pitch -offset $offset
}

# ASAP7's stock via arrays between M6 and M7, and between M8 and M9, break
# the cut spacing rules, so those two connections get a cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# The tiles' M6 supply pins join the M7 straps that cross them. The grid
# takes instances by regular expression, and escaped brackets do not reach
# it whole, so every character of a name but letters, digits and
# underscores stands as a wildcard.
set tile_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TILE_MASTER)} continue
  lappend tile_names "^[regsub -all {[^A-Za-z0-9_]} [$inst getName] .]\$"
}
if {![llength $tile_names]} {
  error "pdn: no instance of $::env(TILE_MASTER)"
}

define_pdn_grid -name tiles -voltage_domains CORE -macro -instances $tile_names -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
