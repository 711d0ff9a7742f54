# ============================================================================
# parasitics.tcl : wire values for the tile's timing estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The kit's clock value (51 ohm/um) is that of the lower layers. The tree is
# routed from M4 up and mostly on M5 (19 ohm/um), so its estimate takes M5.
set_wire_rc -clock -layer M5
