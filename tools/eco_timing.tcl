# ============================================================================
# eco_timing.tcl : timing and limits repaired on the routed top
# ============================================================================
# Sourced after detailed routing. Hold on the rx FIFO's slots read 4 ps short
# at FF once the routes were extracted (run cluster-route-1), so timing and
# the slew and capacitance limits are repaired on extracted parasitics, and
# only the touched nets are routed again.

# ----------------------------------------------------------------------------
# Repair on the router's extraction
# ----------------------------------------------------------------------------
# laypnr spreads a wire's capacitance along it, where sign-off's OpenRCX puts
# it at the far end, and so reads the long clock leaves into the side pockets
# early: hold at their ends read up to 18 ps higher here than at sign-off
# (99th percentile of the pocket ends, run cluster-route-10). Hold is left to
# the pass below, on sign-off's extraction. With a 20 ps hold margin here,
# the rounds that mended one input port end (-0.1 ps) also padded about 1,000
# scan inputs that had 8 to 20 ps (run cluster-route-12: 1,037 scan hold
# buffers, against 32 in cluster-cells-3).
repair_routed_timing -setup_margin 5 -skip_hold \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -design_args [list -slew_margin 10 -cap_margin 10]

# ----------------------------------------------------------------------------
# Hold on sign-off's extraction
# ----------------------------------------------------------------------------
set rc_def  $::env(RESULTS_DIR)/5_2_route_rc.def
set rc_spef $::env(RESULTS_DIR)/5_2_route_rc.spef
set rc_lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]

write_def $rc_def
exec env CLUSTER_RC_DEF=$rc_def CLUSTER_RC_SPEF=$rc_spef CLUSTER_RC_LEFS=$rc_lefs \
  CLUSTER_RC_RULES=$::env(RCX_RULES) \
  openroad -no_splash -threads $::env(NUM_CORES) -exit $::env(ROUTED_RC_TCL) \
  >& $::env(LOG_DIR)/5_2_route_rc.log
read_spef $rc_spef

set hold_before [sta::worst_slack -min]
puts "Hold on sign-off's extraction: [format %.2f $hold_before] ps, aim $::env(ROUTED_HOLD_MARGIN) ps"

# The edits are placed and routed only where an end falls short.
if {$hold_before < $::env(ROUTED_HOLD_MARGIN)} {
  follow_edits
  repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
  puts "Hold pass: [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]"
  global_route -end_incremental
}
