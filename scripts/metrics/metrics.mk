# ============================================================================
# metrics.mk : power, gating, flavour, utilization and clock tree figures
# ============================================================================
# These targets read the routed results of the layout flow and never start
# it: a flow that has not finished fails them.

METRICS          := $(ROOT)/scripts/metrics
METRICS_OUT      ?= /var/cache/drp/power
METRICS_THREADS  ?= 3
METRICS_STA      ?= sta
METRICS_SIM      := $(ROOT)/tools/activity_sim.sh

METRICS_TILE_BUILD      ?= $(ROOT)/build/drp_tile
METRICS_TILE_RESULTS     = $(METRICS_TILE_BUILD)/results/asap7/drp_tile/base

.PHONY: power-tile metrics-tile

# $(call metrics_finished,build folder): fail while a flow is running there
define metrics_finished
	@if [ -e $(1)/final.sum ] && ! cmp -s $(1)/final.done $(1)/final.sum; then \
	  echo "$(1): the layout flow has not finished"; exit 2; fi
endef

# ----------------------------------------------------------------------------
# Power at TT from gate-level activity
# ----------------------------------------------------------------------------
power-tile:
	python3 $(METRICS)/power.py --level tile --simulator $(METRICS_SIM) --sta $(METRICS_STA) \
	  --threads $(METRICS_THREADS) --out $(METRICS_OUT)/tile_power \
	  --tile-build $(METRICS_TILE_BUILD) --flow-home $(FLOW_HOME)

# ----------------------------------------------------------------------------
# Netlist and layout figures
# ----------------------------------------------------------------------------
# Every script runs, and the target fails at the end if one of them failed.
# $(call metrics_clock_tree,name,top,netlists,sdc,spef,parts,clocks)
metrics_clock_tree = mkdir -p $(METRICS_OUT)/$(1)_metrics; \
  METRICS_NAME=$(1) METRICS_TOP=$(2) METRICS_NETLISTS='$(3)' METRICS_SDC=$(4) METRICS_SPEF=$(5) \
  METRICS_PARTS='$(6)' METRICS_CLOCKS='$(7)' TILE_COMMON=$(ROOT)/flow/common FLOW_HOME=$(FLOW_HOME) \
  $(METRICS_STA) -no_init -exit -threads $(METRICS_THREADS) $(METRICS)/clock_tree.tcl \
    > $(METRICS_OUT)/$(1)_metrics/clock_tree.log 2>&1; tree_status=$$?; \
  grep -E '^(FIGURE|clock_tree:)' $(METRICS_OUT)/$(1)_metrics/clock_tree.log; \
  [ $$tree_status -eq 0 ]

METRICS_TILE_NETLIST = $(METRICS_TILE_RESULTS)/6_final.v
METRICS_TILE_DEF     = $(METRICS_TILE_RESULTS)/6_final.def
METRICS_TILE_SPEF    = $(METRICS_TILE_RESULTS)/6_final.spef

metrics-tile:
	$(call metrics_finished,$(METRICS_TILE_BUILD))
	@status=0; \
	python3 $(METRICS)/gated_flops.py --top drp_tile --clock clk --name tile \
	  $(METRICS_TILE_NETLIST) || status=1; \
	python3 $(METRICS)/cell_flavours.py --top drp_tile --name tile --def $(METRICS_TILE_DEF) \
	  $(METRICS_TILE_NETLIST) || status=1; \
	python3 $(METRICS)/utilization.py --def $(METRICS_TILE_DEF) --name tile \
	  --notch "$$(python3 $(ROOT)/flow/common/floorplan.py notch)" || status=1; \
	$(call metrics_clock_tree,tile,drp_tile,$(METRICS_TILE_NETLIST),$(ROOT)/constraints/drp_tile/func.sdc,$(METRICS_TILE_SPEF),,clk) \
	  || status=1; \
	exit $$status
