# ============================================================================
# eco_timing.tcl : timing and limits repaired on the routed top
# ============================================================================
# Sourced after detailed routing. Hold on the rx FIFO's slots read 4 ps short
# at FF once the routes were extracted (run cluster-route-1), so timing and
# the slew and capacitance limits are repaired on extracted parasitics, and
# only the touched nets are routed again. Sign-off's extraction read hold
# 13 ps below this repair's figure on a side pocket's skid registers, whose
# clock leaf is long (run cluster-route-9), so hold keeps 20 ps in hand.

repair_routed_timing -setup_margin 5 -hold_margin 20 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 10 -cap_margin 10]
