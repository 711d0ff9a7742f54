# ============================================================================
# pdn.tcl : power grid of the tile
# ============================================================================
# The die is the L itself, so rails and straps end at the notch's edges.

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
# M6 straps are the pins that the top's M7 straps land on
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins

# straps, one VDD and VSS pair every 20 rows
add_pdn_stripe -grid tile -layer M5 -width 0.120 -spacing 0.072 -pitch 5.40 -offset 1.35
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 1.35

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
