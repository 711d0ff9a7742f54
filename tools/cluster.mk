# ============================================================================
# cluster.mk : synthesis and layout runs of the cluster top
# ============================================================================
# Run from the project's root. The tile enters as a macro, which gatesyn
# reads by its slow view beside the kit's libraries and laypnr places by the
# top's view of its LEF.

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
.PHONY: FORCE cluster-view cluster-synth cluster-floorplan cluster-place cluster-report \
        cluster-cts cluster-grt cluster-route cluster-final cluster-picture

# A stage's .sum file holds the checksums of its inputs and is rewritten only
# when they change, so a stage is redone for new content, never for a newer
# date alone. Its .done file copies the .sum it was built from.
define cluster_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# ----------------------------------------------------------------------------
# The top's view of the tile
# ----------------------------------------------------------------------------
$(TILE_VIEW): $(TILE_LEF) $(TILE_DEF) $(CLUSTER_FLOWDIR)/tile_view.py
	@mkdir -p $(dir $@)
	python3 $(CLUSTER_FLOWDIR)/tile_view.py --lef $(TILE_LEF) --def $(TILE_DEF) --top-layer M6 -o $@

cluster-view: $(TILE_VIEW)

# ----------------------------------------------------------------------------
# Synthesis with the tile as a macro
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
                           $(addprefix $(CLUSTER_FLOWDIR)/,floorplan.py floorplan.tcl tapcell.tcl pdn.tcl post_pdn.tcl pins.tcl fastroute.tcl) \
                           $(ROOT)/flow/common/scan_swap.tcl

$(CLUSTER_BUILD)/floorplan.sum: $(CLUSTER_BUILD)/synth/$(CLUSTER).v $(TILE_VIEW) FORCE
	$(call cluster_stamp,$(CLUSTER_FLOORPLAN_INPUTS))

$(CLUSTER_BUILD)/floorplan.done: $(CLUSTER_BUILD)/floorplan.sum
	@mkdir -p $(CLUSTER_RESULTS)
	rm -f $(CLUSTER_RESULTS)/[1-9]_*
	cp $(CLUSTER_BUILD)/synth/$(CLUSTER).v $(CLUSTER_RESULTS)/1_2_yosys.v
	cp $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.sdc
	$(CLUSTER_FLOW) do-1_synth
	$(CLUSTER_FLOW) do-floorplan
	cp $< $@

cluster-floorplan: $(CLUSTER_BUILD)/floorplan.done

CLUSTER_PLACE_INPUTS = $(CLUSTER_BUILD)/floorplan.done $(CLUSTER_CONFIG) \
                       $(addprefix $(CLUSTER_FLOWDIR)/,regions.tcl scan_stitch.tcl port_buffers.tcl)

$(CLUSTER_BUILD)/place.sum: $(CLUSTER_BUILD)/floorplan.done FORCE
	$(call cluster_stamp,$(CLUSTER_PLACE_INPUTS))

$(CLUSTER_BUILD)/place.done: $(CLUSTER_BUILD)/place.sum
	rm -f $(CLUSTER_RESULTS)/3_*
	$(CLUSTER_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $@

cluster-place: $(CLUSTER_BUILD)/place.done

# ----------------------------------------------------------------------------
# Placed top as DEF
# ----------------------------------------------------------------------------
$(CLUSTER_BUILD)/placed.def: $(CLUSTER_BUILD)/place.done $(CLUSTER_FLOWDIR)/report_place.tcl $(CLUSTER_FLOWDIR)/fastroute.tcl $(CLUSTER_SDC)
	@mkdir -p $(CLUSTER_BUILD)/reports
	CLUSTER_DB=$(CLUSTER_RESULTS)/3_3_place_gp.odb CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_DEF=$@ \
	CLUSTER_REPORTS=$(CLUSTER_BUILD)/reports TILE_VIEW_LEF=$(TILE_VIEW) \
	TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_run,$(CLUSTER_FLOWDIR)/report_place.tcl,$(CLUSTER_THREADS),$(CLUSTER_BUILD)/reports/report_place.log)

cluster-report: $(CLUSTER_BUILD)/placed.def

# ----------------------------------------------------------------------------
# Synthesis with a black-box tile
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
# Feed points for sign-off's IR analysis
# ----------------------------------------------------------------------------
$(CLUSTER_BUILD)/reports/power_sources.toml: $(CLUSTER_BUILD)/placed.def $(TILE_VIEW) $(CLUSTER_FLOWDIR)/bumps.py $(CLUSTER_FLOWDIR)/floorplan.py
	python3 $(CLUSTER_FLOWDIR)/bumps.py --def $(CLUSTER_BUILD)/placed.def --lef $(TILE_VIEW) -o $@

.PHONY: cluster-sources
cluster-sources: $(CLUSTER_BUILD)/reports/power_sources.toml

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# $(call cluster_report,stage,database,more variables)
define cluster_report
	@mkdir -p $(CLUSTER_BUILD)/reports
	CLUSTER_DB=$(CLUSTER_RESULTS)/$(2) CLUSTER_STAGE=$(1) CLUSTER_SDC=$(CLUSTER_SDC) \
	CLUSTER_REPORTS=$(CLUSTER_BUILD)/reports TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
	TILE_COMMON=$(ROOT)/flow/common FLOW_HOME=$(FLOW_HOME) $(3) \
	$(call pnr_run,$(CLUSTER_FLOWDIR)/report_stage.tcl,$(CLUSTER_THREADS),$(CLUSTER_BUILD)/reports/report_$(1).log)
endef

CLUSTER_CLOSING = $(CLUSTER_FLOWDIR)/closing.mk

# ----------------------------------------------------------------------------
# Detailed placement and clock tree
# ----------------------------------------------------------------------------
CLUSTER_CTS_INPUTS = $(CLUSTER_BUILD)/place.done $(CLUSTER_CLOSING) $(ROOT)/tools/tools.mk $(CLUSTER_SDC) \
                     $(CLUSTER_FLOWDIR)/post_cts.tcl $(CLUSTER_FLOWDIR)/scan_reorder.tcl $(CLUSTER_FLOWDIR)/report_stage.tcl \
                     $(ROOT)/flow/common/parasitics.tcl $(ROOT)/flow/common/libraries.tcl

$(CLUSTER_BUILD)/cts.sum: $(CLUSTER_BUILD)/place.done FORCE
	$(call cluster_stamp,$(CLUSTER_CTS_INPUTS))

$(CLUSTER_BUILD)/cts.done: $(CLUSTER_BUILD)/cts.sum
	rm -f $(CLUSTER_RESULTS)/3_[4-6]_* $(CLUSTER_RESULTS)/3_place.* $(CLUSTER_RESULTS)/[4-6]_*
	$(CLUSTER_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(CLUSTER_FLOW) do-4_1_cts do-4_cts
	$(call cluster_report,cts,4_cts.odb)
	cp $< $@

cluster-cts: $(CLUSTER_BUILD)/cts.done

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
$(CLUSTER_BUILD)/grt.sum: $(CLUSTER_BUILD)/cts.done FORCE
	$(call cluster_stamp,$(CLUSTER_BUILD)/cts.done)

$(CLUSTER_BUILD)/grt.done: $(CLUSTER_BUILD)/grt.sum
	rm -f $(CLUSTER_RESULTS)/[56]_*
	$(CLUSTER_FLOW) do-5_1_grt
	$(call cluster_report,grt,5_1_grt.odb)
	cp $< $@

cluster-grt: $(CLUSTER_BUILD)/grt.done

# ----------------------------------------------------------------------------
# Detailed route and filler cells
# ----------------------------------------------------------------------------
$(CLUSTER_BUILD)/route.sum: $(CLUSTER_BUILD)/grt.done FORCE
	$(call cluster_stamp,$(CLUSTER_BUILD)/grt.done $(ROOT)/tools/eco_timing.tcl $(CLUSTER_FLOWDIR)/final_rc.tcl)

$(CLUSTER_BUILD)/route.done: $(CLUSTER_BUILD)/route.sum
	rm -f $(CLUSTER_RESULTS)/5_[23]_* $(CLUSTER_RESULTS)/5_route.* $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

cluster-route: $(CLUSTER_BUILD)/route.done

# ----------------------------------------------------------------------------
# Final results
# ----------------------------------------------------------------------------
# The routed DEF is extracted again by OpenRCX as sign-off extracts it, and
# that SPEF takes the name 6_final.spef, which the final report, the views,
# flat timing and power read. laypnr's own is kept as 6_final_router.spef.
RC_EXE          ?= openroad
CLUSTER_KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef
CLUSTER_RC_LEFS  = $(CLUSTER_KIT_LEF)/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(CLUSTER_VT),$(CLUSTER_KIT_LEF)/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef) $(TILE_VIEW)

# $(call cluster_rc,def,spef,log)
define cluster_rc
	CLUSTER_RC_DEF=$(1) CLUSTER_RC_SPEF=$(2) CLUSTER_RC_LEFS='$(CLUSTER_RC_LEFS)' \
	CLUSTER_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(RC_EXE) -no_splash -threads $(CLUSTER_THREADS) -exit $(CLUSTER_FLOWDIR)/final_rc.tcl > $(3) 2>&1
endef

$(CLUSTER_BUILD)/final.sum: $(CLUSTER_BUILD)/route.done FORCE
	$(call cluster_stamp,$(CLUSTER_BUILD)/route.done $(TILE_RESULTS)/6_final.gds $(CLUSTER_FLOWDIR)/final_rc.tcl)

$(CLUSTER_BUILD)/final.done: $(CLUSTER_BUILD)/final.sum
	rm -f $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(CLUSTER_FLOW) do-gds
	mv $(CLUSTER_RESULTS)/6_final.spef $(CLUSTER_RESULTS)/6_final_router.spef
	@mkdir -p $(CLUSTER_BUILD)/reports
	$(call cluster_rc,$(CLUSTER_RESULTS)/6_final.def,$(CLUSTER_RESULTS)/6_final.spef,$(CLUSTER_BUILD)/reports/final_rc.log)
	$(call cluster_report,final,6_final.odb,CLUSTER_SPEF=$(CLUSTER_RESULTS)/6_final.spef)
	cp $< $@

cluster-final: $(CLUSTER_BUILD)/final.done

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
CLUSTER_PICTURES = $(CLUSTER_BUILD)/pictures
PICTURE_EXE     ?= openroad

define cluster_picture
	@mkdir -p $(CLUSTER_PICTURES)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_WIDTH=900 \
	PICTURE_LEFS=$(TILE_VIEW) $(PICTURE_EXE) -exit $(ROOT)/scripts/layout_picture.tcl > $(2:.png=.log) 2>&1
endef

$(CLUSTER_PICTURES)/$(CLUSTER)_placed.png: $(CLUSTER_BUILD)/placed.def $(ROOT)/scripts/layout_picture.tcl
	$(call cluster_picture,$<,$@)

$(CLUSTER_PICTURES)/$(CLUSTER)_routed.png: $(CLUSTER_BUILD)/final.done $(ROOT)/scripts/layout_picture.tcl
	$(call cluster_picture,$(CLUSTER_RESULTS)/6_final.def,$@)

# routed picture only, since the placed one comes with the placement report

cluster-picture: $(CLUSTER_PICTURES)/$(CLUSTER)_routed.png

cluster-report: $(CLUSTER_PICTURES)/$(CLUSTER)_placed.png

# Floorplan and supply grid of the routed top, drawn from its DEF. The tile's
# view is read but is no prerequisite, so that drawing never remakes the view
# of a build that others read.
CLUSTER_DRAWING = python3 $(ROOT)/scripts/cluster_picture.py

$(CLUSTER_PICTURES)/$(CLUSTER)_floorplan.png: $(CLUSTER_RESULTS)/6_final.def $(ROOT)/scripts/cluster_picture.py \
                                             $(ROOT)/scripts/check_tile_overlap.py $(CLUSTER_FLOWDIR)/floorplan.py
	@mkdir -p $(CLUSTER_PICTURES)
	$(CLUSTER_DRAWING) floorplan --def $< --view $(TILE_VIEW) --lef-dir $(FLOW_HOME)/platforms/asap7/lef -o $@

$(CLUSTER_PICTURES)/$(CLUSTER)_grid.png: $(CLUSTER_RESULTS)/6_final.def $(ROOT)/scripts/cluster_picture.py \
                                         $(ROOT)/scripts/check_tile_overlap.py $(CLUSTER_FLOWDIR)/floorplan.py
	@mkdir -p $(CLUSTER_PICTURES)
	$(CLUSTER_DRAWING) grid --def $< --view $(TILE_VIEW) -o $@

.PHONY: cluster-plan-pictures
cluster-plan-pictures: $(CLUSTER_PICTURES)/$(CLUSTER)_floorplan.png $(CLUSTER_PICTURES)/$(CLUSTER)_grid.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each Liberty view is written in a session of its own, with the tile's view
# of the same corner.
CLUSTER_VIEWS    = $(CLUSTER_BUILD)/handoff
CLUSTER_VIEW_SDC = $(CLUSTER_VIEWS)/func_views.sdc
TILE_VIEWS_DIR  ?= $(TILE_BUILD)/views

$(CLUSTER_BUILD)/views.sum: $(CLUSTER_BUILD)/final.done FORCE
	$(call cluster_stamp,$(CLUSTER_BUILD)/final.done $(CLUSTER_FLOWDIR)/write_abstract.tcl \
	  $(CLUSTER_FLOWDIR)/write_views.tcl $(ROOT)/flow/common/libraries.tcl $(CLUSTER_SDC))

$(CLUSTER_VIEWS)/$(CLUSTER).lef: $(CLUSTER_BUILD)/views.sum
	@mkdir -p $(CLUSTER_VIEWS)
	CLUSTER_DB=$(CLUSTER_RESULTS)/6_final.odb CLUSTER_LEF=$@ \
	$(call pnr_run,$(CLUSTER_FLOWDIR)/write_abstract.tcl,$(CLUSTER_THREADS),$(CLUSTER_VIEWS)/write_abstract.log)

$(CLUSTER_VIEW_SDC): $(CLUSTER_BUILD)/views.sum
	@mkdir -p $(CLUSTER_VIEWS)
	grep -v '^set_driving_cell' $(CLUSTER_SDC) > $@

# $(call cluster_view,corner,tile view,library name,file)
define cluster_view
	TILE_CORNERS=$(1) TILE_CORNER_LIB=$(2) CLUSTER_LIBRARY=$(3) CLUSTER_LIB=$(4) \
	CLUSTER_DB=$(CLUSTER_RESULTS)/6_final.odb CLUSTER_SPEF=$(CLUSTER_RESULTS)/6_final.spef \
	CLUSTER_VIEW_SDC=$(CLUSTER_VIEW_SDC) CLUSTER_FULL_SDC=$(CLUSTER_SDC) TILE_COMMON=$(ROOT)/flow/common \
	FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_run,$(CLUSTER_FLOWDIR)/write_views.tcl,$(CLUSTER_THREADS),$(4:.lib=.log))
endef

$(CLUSTER_VIEWS)/$(CLUSTER)_ss.lib: $(CLUSTER_VIEW_SDC) $(CLUSTER_BUILD)/views.sum
	$(call cluster_view,slow,$(TILE_VIEWS_DIR)/drp_tile_ss.lib,$(CLUSTER)_ss,$@)

$(CLUSTER_VIEWS)/$(CLUSTER)_tt.lib: $(CLUSTER_VIEW_SDC) $(CLUSTER_BUILD)/views.sum
	$(call cluster_view,typical,$(TILE_VIEWS_DIR)/drp_tile_tt.lib,$(CLUSTER)_tt,$@)

$(CLUSTER_VIEWS)/$(CLUSTER)_ff.lib: $(CLUSTER_VIEW_SDC) $(CLUSTER_BUILD)/views.sum
	$(call cluster_view,fast,$(TILE_VIEWS_DIR)/drp_tile_ff.lib,$(CLUSTER)_ff,$@)

.PHONY: cluster-views
cluster-views: $(CLUSTER_VIEWS)/$(CLUSTER).lef \
               $(addprefix $(CLUSTER_VIEWS)/$(CLUSTER)_,ss.lib tt.lib ff.lib)

# ----------------------------------------------------------------------------
# Tile view for sign-off
# ----------------------------------------------------------------------------
# The same view as the placers', as a block rather than a cover.
TILE_SIGNOFF_VIEW := $(CLUSTER_BUILD)/views/drp_tile_block.lef

$(TILE_SIGNOFF_VIEW): $(TILE_LEF) $(TILE_DEF) $(CLUSTER_FLOWDIR)/tile_view.py
	@mkdir -p $(dir $@)
	python3 $(CLUSTER_FLOWDIR)/tile_view.py --lef $(TILE_LEF) --def $(TILE_DEF) --top-layer M6 --block -o $@

.PHONY: cluster-signoff-view
cluster-signoff-view: $(TILE_SIGNOFF_VIEW)
