# ============================================================================
# closing.mk : clock tree, routing and finishing settings of the tile
# ============================================================================

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
# The clock estimate takes M5's wire values. The hold margin covers the few
# picoseconds by which hold inside the tile reads worse in the cluster's flat
# timing than in the tile alone. The setup margin covers the loss from global
# to detailed route, where run tile-route-2, repaired to a margin of 0, lost
# 4.7 ps and ended 8 ps short on the input buffer's word registers.

export LAYER_PARASITICS_FILE = $(TILE_COMMON)/parasitics.tcl
export SETUP_SLACK_MARGIN    = 20
export HOLD_SLACK_MARGIN     = 10

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
export PRE_DETAIL_PLACE_TCL = $(TILE_COMMON)/clock_gates.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree is built of SLVT buffers, so that the root gate's enable from
# clk_en keeps some of its port budget. Port budgets follow the built tree,
# so the constraints are read again, and the scan chains reordered by leaf,
# before timing is repaired in the hook, not in the stock step.
export CTS_BUF_LIST           = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
                                BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export TILE_COMMON
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_COMMON)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
export USE_FILL = 0
