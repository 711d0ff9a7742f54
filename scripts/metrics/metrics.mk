# ============================================================================
# metrics.mk : power, gating, flavour, utilization and clock tree figures
# ============================================================================
# These targets read the routed results of the layout flow and never start
# it, so a flow that has not finished fails them.

METRICS          := $(ROOT)/scripts/metrics
METRICS_OUT      ?= /var/cache/drp/power
METRICS_THREADS  ?= 3
METRICS_STA      ?= sta
METRICS_SIM      := $(ROOT)/tools/activity_sim.sh

METRICS_TILE_BUILD      ?= $(ROOT)/build/drp_tile
METRICS_CLUSTER_BUILD   ?= $(ROOT)/build/drp_cluster
METRICS_TILE_RESULTS     = $(METRICS_TILE_BUILD)/results/asap7/drp_tile/base
METRICS_CLUSTER_RESULTS ?= $(METRICS_CLUSTER_BUILD)/results/asap7/drp_cluster/base
METRICS_BENCH_ROOT      ?= $(ROOT)

.PHONY: power-tile power-cluster metrics-tile metrics-cluster power-eco1 metrics-eco1 overlap-eco1

# $(call metrics_finished,build folder): fail while a flow is running there
define metrics_finished
	@if [ -e $(1)/final.sum ] && ! cmp -s $(1)/final.done $(1)/final.sum; then \
	  echo "$(1): the layout flow has not finished"; exit 2; fi
endef

# $(call metrics_same_tile,build folder,tile build folder): fail when the
# tile files that the top's flow stamped have changed since. The stamp holds
# the paths of the checkout that ran the flow, so each file is looked up
# below the tile build given, which lets a copied build be read.
define metrics_same_tile
	@stamped=$$(awk -v tile=$(2) 'start = index($$2, "/drp_tile/") { print $$1 "  " tile "/" substr($$2, start + 10) }' \
	  $(1)/final.sum 2>/dev/null); \
	if [ -n "$$stamped" ] && ! echo "$$stamped" | sha256sum --check --status; then \
	  echo "$(1): the top's layout read another run of the tile"; exit 2; fi
endef

# ----------------------------------------------------------------------------
# Power at TT from gate-level activity
# ----------------------------------------------------------------------------
power-tile:
	python3 $(METRICS)/power.py --level tile --simulator $(METRICS_SIM) --sta $(METRICS_STA) \
	  --threads $(METRICS_THREADS) --out $(METRICS_OUT)/tile_power \
	  --tile-build $(METRICS_TILE_BUILD) --flow-home $(FLOW_HOME)

power-cluster:
	python3 $(METRICS)/power.py --level cluster --simulator $(METRICS_SIM) --sta $(METRICS_STA) \
	  --threads $(METRICS_THREADS) --out $(METRICS_OUT)/cluster_power \
	  --tile-build $(METRICS_TILE_BUILD) --cluster-build $(METRICS_CLUSTER_BUILD) \
	  --cluster-results $(METRICS_CLUSTER_RESULTS) --bench-root $(METRICS_BENCH_ROOT) \
	  --flow-home $(FLOW_HOME)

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

# The tiles are read flat, each copy with the tile's routed parasitics.
METRICS_CLUSTER_NETLIST = $(METRICS_CLUSTER_RESULTS)/6_final.v
METRICS_CLUSTER_DEF     = $(METRICS_CLUSTER_RESULTS)/6_final.def
METRICS_CLUSTER_SPEF    = $(METRICS_CLUSTER_RESULTS)/6_final.spef
METRICS_CLUSTER_SDC    ?= $(ROOT)/constraints/drp_cluster/func.sdc
METRICS_CLUSTER_PARTS   = $(shell [ -f $(METRICS_CLUSTER_NETLIST) ] && python3 $(METRICS)/tile_paths.py \
                            --spef $(METRICS_TILE_SPEF) $(METRICS_CLUSTER_NETLIST))

metrics-cluster:
	$(call metrics_finished,$(METRICS_TILE_BUILD))
	$(call metrics_finished,$(METRICS_CLUSTER_BUILD))
	$(call metrics_same_tile,$(METRICS_CLUSTER_BUILD),$(METRICS_TILE_BUILD))
	@status=0; \
	python3 $(METRICS)/gated_flops.py --top drp_cluster --clock clk --clock fab_clk --name cluster \
	  $(METRICS_CLUSTER_NETLIST) $(METRICS_TILE_NETLIST) || status=1; \
	python3 $(METRICS)/cell_flavours.py --top drp_cluster --name cluster_top --macro drp_tile \
	  --def $(METRICS_CLUSTER_DEF) $(METRICS_CLUSTER_NETLIST) || status=1; \
	python3 $(METRICS)/cell_flavours.py --top drp_cluster --name cluster \
	  --def $(METRICS_CLUSTER_DEF) --def '$(METRICS_TILE_DEF)*8' \
	  $(METRICS_CLUSTER_NETLIST) $(METRICS_TILE_NETLIST) || status=1; \
	if [ -z '$(METRICS_CLUSTER_PARTS)' ]; then echo "no tiles found in $(METRICS_CLUSTER_NETLIST)"; status=1; \
	else $(call metrics_clock_tree,cluster,drp_cluster,$(METRICS_CLUSTER_NETLIST) $(METRICS_TILE_NETLIST),$(METRICS_CLUSTER_SDC),$(METRICS_CLUSTER_SPEF),$(METRICS_CLUSTER_PARTS),clk fab_clk) \
	  || status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# ECO 1 top
# ----------------------------------------------------------------------------
# The cluster's targets on the ECO's routed top, with release 1.1's tile,
# views and bump list from TILE_BUILD and CLUSTER_BUILD. The bench comes
# from the patched copy of the sources, and the release's own figures stay
# in their folders. eco1_final is in scripts/flat_timing.mk.
METRICS_ECO1 = METRICS_TILE_BUILD=$(TILE_BUILD) METRICS_CLUSTER_BUILD=$(CLUSTER_BUILD) \
               METRICS_CLUSTER_RESULTS=$(ECO1_RESULTS) METRICS_CLUSTER_SDC=$(ECO1_FUNC_SDC) METRICS_OUT=$(METRICS_OUT)/eco1

metrics-eco1:
	$(eco1_final)
	$(MAKE) --no-print-directory metrics-cluster $(METRICS_ECO1)

power-eco1:
	$(eco1_final)
	$(MAKE) --no-print-directory power-cluster $(METRICS_ECO1) METRICS_BENCH_ROOT=$(ECO1_SRC)

# Cells on an L, with the tile's view of the release
overlap-eco1:
	$(eco1_final)
	$(MAKE) --no-print-directory overlap-cluster CLUSTER_RESULTS=$(ECO1_RESULTS)
