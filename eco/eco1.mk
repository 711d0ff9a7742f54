# ============================================================================
# eco1.mk : ECO 1 sources, cone patch and results of the top
# ============================================================================

ifndef ECO1_MK
ECO1_MK := 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------
# The stage reads release 1.1's routed top and the tile's views from
# CLUSTER_BUILD and TILE_BUILD and writes only below ECO1_BUILD, so it can
# run on a copy of the release build.
ECO1_BUILD   ?= $(ROOT)/build/eco1/drp_cluster
ECO1_SRC     ?= $(ROOT)/build/eco1/src
ECO1_RESULTS  = $(ECO1_BUILD)/results/asap7/drp_cluster/base
ECO1_STEPS    = $(ECO1_BUILD)/eco
ECO1_THREADS ?= 6
ECO1_FLOWDIR  = $(ROOT)/flow/eco

ECO1_PATCHES  = $(sort $(wildcard $(ROOT)/eco/eco1/*.patch))
ECO1_RTL      = $(patsubst $(ROOT)/%,$(ECO1_SRC)/%,$(CLUSTER_RTL))

# Release 1.1's routed top and its synthesis netlist
ECO1_BASE_RESULTS = $(CLUSTER_BUILD)/results/asap7/drp_cluster/base
ECO1_BASE_SYNTH   = $(CLUSTER_BUILD)/synth/drp_cluster.v
ECO1_SYNTH        = $(ECO1_BUILD)/synth/drp_cluster.v

# ----------------------------------------------------------------------------
# Release 1.1's files
# ----------------------------------------------------------------------------
# The release's files are never prerequisites, because the release's own
# rules would then rebuild a copy whose dates differ. A checksum of them
# stands in, and a missing file stops the stage here.
ECO1_BASE_FILES = $(ECO1_BASE_SYNTH) $(addprefix $(ECO1_BASE_RESULTS)/,6_final.odb 6_final.v 6_final.spef 5_route.sdc) \
                  $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_VIEW) $(TILE_RESULTS)/6_final.gds \
                  $(addprefix $(TILE_VIEWS_DIR)/drp_tile_,ss.lib tt.lib ff.lib)
ECO1_BASE_SUM   = $(ECO1_BUILD)/base.sum

$(ECO1_BASE_SUM): FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO1_BASE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# Checksums of the patches and the frozen sources, rewritten only when they
# change, so that a new patch redoes the stage and a newer date alone does
# not.
ECO1_SRC_INPUTS = $(ECO1_PATCHES) $(ROOT)/eco/apply.sh \
                  $(sort $(wildcard $(ROOT)/rtl/*/*.sv $(ROOT)/tb/*/*.sv))

$(ECO1_BUILD)/src.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO1_SRC_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO1_BUILD)/src.done: $(ECO1_BUILD)/src.sum
	bash $(ROOT)/eco/apply.sh $(ROOT)/eco/eco1 $(ECO1_SRC)
	cp $< $@

# ----------------------------------------------------------------------------
# Settings of the layout steps
# ----------------------------------------------------------------------------
# Margins, routing and fill as in the top's own flow
closing_setting   = $(strip $(shell sed -n 's/^export $(1) *= *//p' $(CLUSTER_FLOWDIR)/closing.mk))
ECO1_FUNC_SDC     = $(ROOT)/constraints/drp_cluster_eco1/func.sdc
ECO1_SHIFT_SDC    = $(ROOT)/constraints/drp_cluster/shift.sdc
ECO1_FILL_CELLS   = $(foreach vt,L R SL,$(addsuffix _ASAP7_75t_$(vt),FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10))
ECO1_KIT_LEF      = $(FLOW_HOME)/platforms/asap7/lef
ECO1_RC_LEFS      = $(ECO1_KIT_LEF)/asap7_tech_1x_201209.lef \
                    $(foreach vt,L R SL,$(ECO1_KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TILE_VIEW)

ECO1_STEP_VARIABLES = FLOW_HOME=$(FLOW_HOME) TILE_COMMON=$(ROOT)/flow/common \
  TILE_VIEW_LEF=$(TILE_VIEW) FASTROUTE_TCL=$(CLUSTER_FLOWDIR)/fastroute.tcl \
  TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
  FILL_CELLS='$(ECO1_FILL_CELLS)' \
  SETUP_SLACK_MARGIN=$(call closing_setting,SETUP_SLACK_MARGIN) \
  SLEW_MARGIN=$(call closing_setting,SLEW_MARGIN) CAP_MARGIN=$(call closing_setting,CAP_MARGIN) \
  HOLD_SLACK_MARGIN=$(call closing_setting,ROUTED_HOLD_MARGIN) \
  DETAILED_ROUTE_END_ITERATION=$(call closing_setting,DETAILED_ROUTE_END_ITERATION) \
  MAX_REPAIR_ANTENNAS_ITER_DRT=$(call closing_setting,MAX_REPAIR_ANTENNAS_ITER_DRT)

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
# The endpoints whose logic the patch changes, found by comparing release
# 1.1's synthesis netlist with the patched one, and their new cones as a
# patch for the routed database.
ECO1_CELL_LIBS = $(foreach vt,L R SL,$(foreach group,AO OA SIMPLE INVBUF, \
                   $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)))

$(ECO1_STEPS)/patch.tcl: $(ECO1_SYNTH) $(ECO1_BASE_SUM) $(ECO1_FLOWDIR)/cone_patch.py
	@mkdir -p $(dir $@)
	python3 $(ECO1_FLOWDIR)/cone_patch.py --before $(ECO1_BASE_SYNTH) --after $(ECO1_SYNTH) \
	  --routed $(ECO1_BASE_RESULTS)/6_final.v --lef $(filter-out $(ECO1_KIT_LEF)/asap7_tech%,$(ECO1_RC_LEFS)) \
	  --liberty $(ECO1_CELL_LIBS) --patch $@ --report $(ECO1_STEPS)/cones.json

# ----------------------------------------------------------------------------
# Extraction as sign-off extracts
# ----------------------------------------------------------------------------
# $(call eco1_rc,def,spef,log)
define eco1_rc
	CLUSTER_RC_DEF=$(1) CLUSTER_RC_SPEF=$(2) CLUSTER_RC_LEFS='$(ECO1_RC_LEFS)' \
	CLUSTER_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	openroad -no_splash -threads $(ECO1_THREADS) -exit $(CLUSTER_FLOWDIR)/final_rc.tcl > $(3) 2>&1
endef

$(ECO1_STEPS)/%.spef: $(ECO1_STEPS)/%.def $(CLUSTER_FLOWDIR)/final_rc.tcl
	$(call eco1_rc,$<,$@,$(ECO1_STEPS)/$*_rc.log)

.SECONDARY: $(addprefix $(ECO1_STEPS)/,5_fill.def 5_fill.spef 6_func.def 6_func.spef)

# The final DEF extracted again, under the name that sign-off and the
# reports read, as in release 1.1's final step. The stamp tells the own
# checks that the final files belong together.
$(ECO1_RESULTS)/6_final.spef: $(ECO1_RESULTS)/6_final.odb
	$(call eco1_rc,$(ECO1_RESULTS)/6_final.def,$@,$(ECO1_STEPS)/final_rc.log)

$(ECO1_BUILD)/final.done: $(ECO1_RESULTS)/6_final.spef
	sha256sum $(addprefix $(ECO1_RESULTS)/6_final.,def v spef gds) > $@

# ----------------------------------------------------------------------------
# Exceptions of the frozen-layout check
# ----------------------------------------------------------------------------
# The sign-off configuration includes a committed copy, which its rebuilt
# check compares with this one.
ECO1_FROZEN = $(ECO1_STEPS)/drp_cluster_eco1.frozen.toml

$(ECO1_FROZEN): $(ECO1_RESULTS)/eco_1_insert.odb $(ECO1_FLOWDIR)/frozen_except.py
	python3 $(ECO1_FLOWDIR)/frozen_except.py --removed $(ECO1_STEPS)/removed.txt --eco "ECO 1" -o $@

# ----------------------------------------------------------------------------
# Whole stage
# ----------------------------------------------------------------------------
.PHONY: eco1 eco1-timing
eco1: $(ECO1_BUILD)/final.done $(ECO1_STEPS)/timing_eco.txt $(ECO1_FROZEN)

eco1-timing: $(ECO1_STEPS)/timing_eco.txt $(ECO1_STEPS)/timing_release.txt $(ECO1_STEPS)/timing_release_duty.txt
	@paste -d '\n' $^

# ----------------------------------------------------------------------------
# Sign-off checks without a layout
# ----------------------------------------------------------------------------
# The design file names the patched copy in build/eco1/src, which must
# exist before the check reads it.
ECO1_SIGNOFF   ?= signoff
ECO1_CHECK_OUT ?= $(ROOT)/build/check/drp_cluster_eco1.design

.PHONY: eco1-design
eco1-design:
	bash $(ROOT)/eco/apply.sh $(ROOT)/eco/eco1 $(ROOT)/build/eco1/src
	$(ECO1_SIGNOFF) run signoff/drp_cluster_eco1.toml --only lock,design --out $(ECO1_CHECK_OUT)

endif
