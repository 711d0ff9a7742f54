# ============================================================================
# config.mk : layout settings of the drp_cluster top
# ============================================================================

CLUSTER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLUSTER_ROOT     := $(abspath $(CLUSTER_FLOW_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = drp_cluster
export DESIGN_NICKNAME = drp_cluster
export PLATFORM        = asap7

# The synthesized netlist is copied into the flow's results by the project's
# make fragment, so the flow's own synthesis step never runs.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/drp_cluster.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(CLUSTER_ROOT)/constraints/drp_cluster/func.sdc
export CLUSTER_SDC         = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
# The top places the tile by its own view of the tile's abstract, written by
# tile_view.py into the build folder, and times it by the tile's views of
# the slow and fast corners.
TILE_RESULTS  ?= $(CLUSTER_ROOT)/build/drp_tile/results/asap7/drp_tile/base
TILE_SLOW_LIB ?= $(TILE_RESULTS)/drp_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_RESULTS)/drp_tile_fast.lib

export TILE_MASTER     = drp_tile
export TILE_VIEW_LEF   = $(WORK_HOME)/views/drp_tile.lef
export ADDITIONAL_LEFS = $(TILE_VIEW_LEF)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------
# As in the tile, LVT is the main flavour and gives flops, clock buffers,
# taps and fill, and plain flops are swapped for scan flops by script.
export ASAP7_USE_VT = LVT RVT SLVT

CLUSTER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFF*_75t_R DFF*_75t_SL
override export DONT_USE_CELLS = $(CLUSTER_DONT_USE)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die, core, tile places and bumps follow from the tile's box in floorplan.py.
CLUSTER_PLAN = python3 $(CLUSTER_FLOW_DIR)/floorplan.py

export DIE_AREA  = $(if $(wildcard $(TILE_VIEW_LEF)),$(shell $(CLUSTER_PLAN) die --lef $(TILE_VIEW_LEF)))
export CORE_AREA = $(if $(wildcard $(TILE_VIEW_LEF)),$(shell $(CLUSTER_PLAN) core --lef $(TILE_VIEW_LEF)))

# Tiles, blockages over the L with a margin of 20 sites and 2 rows, and
# scan flops
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW_DIR)/floorplan.tcl
export TILE_HALO_X        = 1.080
export TILE_HALO_Y        = 0.540
export SCAN_SWAP_TCL      = $(CLUSTER_ROOT)/flow/common/scan_swap.tcl

# Rows around the L, no piece under 20 sites, then taps
export TAPCELL_TCL           = $(CLUSTER_FLOW_DIR)/tapcell.tcl
export CLUSTER_ROW_MIN_SITES = 20

export PDN_TCL      = $(CLUSTER_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(CLUSTER_FLOW_DIR)/post_pdn.tcl

# Over a tile only M7 is free, and M8 and M9 carry the supply alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(CLUSTER_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(CLUSTER_FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The outer dispatch nodes are held in the side pockets, and the hub is left
# to its wiring (regions.tcl says why).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(CLUSTER_FLOW_DIR)/regions.tcl
export CLUSTER_REGIONS              = left right

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Ports keep no buffer of their own. Below and above the centre pocket the
# fabric pins face tiles, whose rows are closed to the top, so port buffers
# went to the channels and their wires ran sideways over the tiles, where
# only M7 is free (run cluster-pl-2). The pins reach their registers in the
# pocket straight up M7 instead.
export DONT_BUFFER_PORTS = 1

# The top's own flops go on chains 8 to 11 once they are placed.
export POST_GLOBAL_PLACE_TCL  = $(CLUSTER_FLOW_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Kept apart, so that a change there restarts the flow at the clock tree.
include $(CLUSTER_FLOW_DIR)/closing.mk
