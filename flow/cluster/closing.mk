# ============================================================================
# closing.mk : clock tree, routing and finishing settings of the top
# ============================================================================

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The clock estimate takes M5's wire values, as in the tile. The margins
# cover the change from the estimates to the routed wires, and the tile keeps
# the margin that flat timing needs inside it.
export LAYER_PARASITICS_FILE = $(CLUSTER_ROOT)/flow/common/parasitics.tcl
export SETUP_SLACK_MARGIN    = 10
export HOLD_SLACK_MARGIN     = 5

# Setup repair may otherwise move registers' clocks to close near misses,
# and it moved the cfg_error registers 153 ps behind the mean arrival that
# their port budgets count from (run cluster-route-4).
export SKIP_LAST_GASP = 1

# Sign-off's extraction read slews up to 8 ps above the limit where the
# flow's read them under it (run cluster-route-3), so repairs keep a tenth
# of each limit in hand.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tiles' clock pins are sinks of the top's tree beside its own flops.
# Port budgets follow the built tree, so the constraints are read again in
# the hook before timing is repaired.
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                                BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CLUSTER_FLOW_DIR)/post_cts.tcl

# The lockup latches stand alone beside tile pins in different pockets, and
# leaves that took several of them across 65 um had 113 ps of clock slew at
# TT (run cluster-route-3). Leaves span at most 40 um and take at most 16
# sinks, since leaves of 25 sinks under clock gates still reached 98 ps
# (run cluster-route-4).
export CTS_CLUSTER_DIAMETER   = 40
export CTS_CLUSTER_SIZE       = 16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION = 64
export POST_DETAIL_ROUTE_TCL        = $(CLUSTER_ROOT)/tools/eco_timing.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# The repair hook ends with a hold pass on sign-off's own extraction
# (final_rc.tcl), which the final timing reads as well, so the margin need
# not cover any gap between extractions. It keeps the 5 ps of the repairs
# before routing. The pass's own buffers are routed after it, and in a trial
# on run cluster-route-10 they left the worst end 0.07 ps above its aim.
export ROUTED_HOLD_MARGIN = 5
export ROUTED_RC_TCL      = $(CLUSTER_FLOW_DIR)/final_rc.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The tile's own GDS takes the place of its view in the merge.
export USE_FILL             = 0
export ADDITIONAL_GDS       = $(TILE_RESULTS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW_DIR)/final_rc.tcl
