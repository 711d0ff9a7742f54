# ============================================================================
# cluster.mk : synthesis and layout runs of the cluster top
# ============================================================================
# make -f tools/cluster.mk cluster-place (or cluster-report) from the
# project's root. The tile enters as a macro: gatesyn reads its slow view
# beside the kit's libraries, and laypnr places the top's view of its LEF.

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

CLUSTER         := drp_cluster
CLUSTER_CONFIG  := $(ROOT)/flow/cluster/config.mk
CLUSTER_FLOWDIR := $(ROOT)/flow/cluster
CLUSTER_SDC     := $(ROOT)/constraints/$(CLUSTER)/func.sdc
CLUSTER_RTL      = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/cluster/*.sv))
CLUSTER_BUILD   ?= $(ROOT)/build/$(CLUSTER)
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/$(CLUSTER)/base
CLUSTER_THREADS ?= 4

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
TILE_BUILD    ?= $(ROOT)/build/drp_tile
TILE_RESULTS  ?= $(TILE_BUILD)/results/asap7/drp_tile/base
TILE_LEF      ?= $(TILE_RESULTS)/drp_tile.lef
TILE_DEF      ?= $(firstword $(wildcard $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/placed.def))
TILE_SLOW_LIB ?= $(TILE_RESULTS)/drp_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_RESULTS)/drp_tile_fast.lib
TILE_VIEW     := $(CLUSTER_BUILD)/views/drp_tile.lef

# Settings that synthesis shares with the layout
cluster_setting   = $(strip $(shell sed -n 's/^\(export \)\{0,1\}$(1) *[:?]\{0,1\}= *//p' $(CLUSTER_CONFIG)))
CLUSTER_VT       := $(call cluster_setting,ASAP7_USE_VT)
CLUSTER_DONT_USE := $(call cluster_setting,CLUSTER_DONT_USE)

# The flow's own make, on the cluster's settings
CLUSTER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_BUILD) \
               NUM_CORES=$(CLUSTER_THREADS) TILE_RESULTS=$(TILE_RESULTS) \
               TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
               $(PNR_FLOW_VARIABLES)

FORCE:
.PHONY: FORCE cluster-view cluster-synth cluster-floorplan cluster-place cluster-report

# ----------------------------------------------------------------------------
# The top's view of the tile
# ----------------------------------------------------------------------------
$(TILE_VIEW): $(TILE_LEF) $(TILE_DEF) $(CLUSTER_FLOWDIR)/tile_view.py
	@mkdir -p $(dir $@)
	python3 $(CLUSTER_FLOWDIR)/tile_view.py --lef $(TILE_LEF) --def $(TILE_DEF) --top-layer M6 -o $@

cluster-view: $(TILE_VIEW)

# ----------------------------------------------------------------------------
# Synthesis, with the tile as a macro
# ----------------------------------------------------------------------------
# the settings that synthesis takes from the layout's config.mk, rewritten
# only when they change
$(CLUSTER_BUILD)/synth.settings: FORCE
	@mkdir -p $(dir $@)
	@printf 'flavours %s\ndont_use %s\n' '$(CLUSTER_VT)' '$(CLUSTER_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CLUSTER_BUILD)/synth/$(CLUSTER).v: $(CLUSTER_RTL) $(CLUSTER_SDC) $(TILE_SLOW_LIB) $(CLUSTER_BUILD)/synth.settings \
                                     $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
	@mkdir -p $(dir $@)
	SYNTH_MACRO_LIBS='$(TILE_SLOW_LIB)' \
	$(call synth_run,$(CLUSTER),$(CLUSTER_RTL),$(CLUSTER_SDC),$@,$(CLUSTER_BUILD)/synth,$(CLUSTER_VT),$(CLUSTER_DONT_USE),$(CLUSTER_THREADS),$(CLUSTER_BUILD)/synth/synth.log)

cluster-synth: $(CLUSTER_BUILD)/synth/$(CLUSTER).v

# ----------------------------------------------------------------------------
# Floorplan and global placement
# ----------------------------------------------------------------------------
CLUSTER_FLOORPLAN_INPUTS = $(CLUSTER_BUILD)/synth/$(CLUSTER).v $(TILE_VIEW) $(CLUSTER_CONFIG) \
                           $(addprefix $(CLUSTER_FLOWDIR)/,floorplan.py floorplan.tcl tapcell.tcl pdn.tcl pins.tcl)

$(CLUSTER_BUILD)/floorplan.done: $(CLUSTER_FLOORPLAN_INPUTS)
	@mkdir -p $(CLUSTER_RESULTS)
	rm -f $(CLUSTER_RESULTS)/[1-9]_*
	cp $(CLUSTER_BUILD)/synth/$(CLUSTER).v $(CLUSTER_RESULTS)/1_2_yosys.v
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(CLUSTER_FLOW) do-1_synth
	$(CLUSTER_FLOW) do-floorplan
	touch $@

cluster-floorplan: $(CLUSTER_BUILD)/floorplan.done

$(CLUSTER_BUILD)/place.done: $(CLUSTER_BUILD)/floorplan.done $(CLUSTER_FLOWDIR)/regions.tcl
	rm -f $(CLUSTER_RESULTS)/3_*
	$(CLUSTER_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

cluster-place: $(CLUSTER_BUILD)/place.done

# ----------------------------------------------------------------------------
# Placed top as DEF, with its pockets, timing and congestion
# ----------------------------------------------------------------------------
$(CLUSTER_BUILD)/placed.def: $(CLUSTER_BUILD)/place.done $(CLUSTER_FLOWDIR)/report_place.tcl $(CLUSTER_SDC)
	@mkdir -p $(CLUSTER_BUILD)/reports
	CLUSTER_DB=$(CLUSTER_RESULTS)/3_3_place_gp.odb CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_DEF=$@ \
	CLUSTER_REPORTS=$(CLUSTER_BUILD)/reports TILE_VIEW_LEF=$(TILE_VIEW) \
	TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_run,$(CLUSTER_FLOWDIR)/report_place.tcl,$(CLUSTER_THREADS),$(CLUSTER_BUILD)/reports/report_place.log)

cluster-report: $(CLUSTER_BUILD)/placed.def

# ----------------------------------------------------------------------------
# Synthesis with the tile as a black box of its RTL ports
# ----------------------------------------------------------------------------
# For the early constraint checks, which need no tile views.
CLUSTER_BOX_NETLIST := $(CLUSTER_BUILD)/synth_box/$(CLUSTER).v

$(CLUSTER_BOX_NETLIST): $(CLUSTER_RTL) $(ROOT)/rtl/tile/drp_tile.sv $(CLUSTER_SDC) $(CLUSTER_BUILD)/synth.settings \
                        $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
	@mkdir -p $(dir $@)
	SYNTH_BLACKBOXES=drp_tile \
	$(call synth_run,$(CLUSTER),$(CLUSTER_RTL) $(ROOT)/rtl/tile/drp_tile.sv,$(CLUSTER_SDC),$@,$(CLUSTER_BUILD)/synth_box,$(CLUSTER_VT),$(CLUSTER_DONT_USE),$(CLUSTER_THREADS),$(CLUSTER_BUILD)/synth_box/synth.log)

.PHONY: cluster-synth-box
cluster-synth-box: $(CLUSTER_BOX_NETLIST)

# ----------------------------------------------------------------------------
# Power sources of the sign-off's IR analysis
# ----------------------------------------------------------------------------
$(CLUSTER_BUILD)/reports/power_sources.toml: $(CLUSTER_BUILD)/placed.def $(TILE_VIEW) $(CLUSTER_FLOWDIR)/bumps.py $(CLUSTER_FLOWDIR)/floorplan.py
	python3 $(CLUSTER_FLOWDIR)/bumps.py --def $(CLUSTER_BUILD)/placed.def --lef $(TILE_VIEW) -o $@

.PHONY: cluster-sources
cluster-sources: $(CLUSTER_BUILD)/reports/power_sources.toml
