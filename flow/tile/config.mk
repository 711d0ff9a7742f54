# ============================================================================
# config.mk : layout settings of the drp_tile partition
# ============================================================================

TILE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT     := $(abspath $(TILE_FLOW_DIR)/../..)
TILE_COMMON   := $(TILE_ROOT)/flow/common

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = drp_tile
export DESIGN_NICKNAME = drp_tile
export PLATFORM        = asap7

# The synthesized netlist is copied into the flow's results by the project's
# make fragment, so the flow's own synthesis step never runs.
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/drp_tile.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(TILE_ROOT)/constraints/drp_tile/func.sdc
export TILE_SDC            = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Cells and corners
# ----------------------------------------------------------------------------
# LVT is the main flavour and gives flops, clock buffers, taps and fill.
export ASAP7_USE_VT = LVT RVT SLVT

# Plain flops are swapped for scan flops by script, so synthesis and repair
# never pick a scan flop, a flop with Q only or one with an asynchronous
# reset. Flops stay LVT. The kit's barred sizes stay barred.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DFF*_75t_R DFF*_75t_SL
override export DONT_USE_CELLS = $(TILE_DONT_USE)

export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Expanded once. Exported variables that call the shell would otherwise run
# again for every command that the flow's make starts, which took minutes.
export DIE_AREA   := $(shell python3 $(TILE_COMMON)/floorplan.py die)
export CORE_AREA  := $(shell python3 $(TILE_COMMON)/floorplan.py core)
export TILE_NOTCH := $(shell python3 $(TILE_COMMON)/floorplan.py notch)

export PRE_FLOORPLAN_TCL  = $(TILE_COMMON)/dont_use.tcl
export PRE_TAPCELL_TCL    = $(TILE_COMMON)/notch.tcl
export PDN_TCL            = $(TILE_COMMON)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TILE_COMMON)/scan_swap.tcl
export POST_PDN_TCL       = $(TILE_COMMON)/pins.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = 4
export POST_GLOBAL_PLACE_TCL  = $(TILE_COMMON)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Kept apart, so that a change there restarts the flow at the clock tree.
include $(TILE_FLOW_DIR)/closing.mk
