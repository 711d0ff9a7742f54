# ============================================================================
# eco1.mk : ECO 1 synthesis and layout stage of the cluster top
# ============================================================================

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(CLUSTER),)
include $(ROOT)/tools/cluster.mk
endif
include $(ROOT)/eco/eco1.mk

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The top's own synthesis, on the patched RTL, with the tile's slow view as
# the macro.
$(ECO1_BUILD)/synth.settings: FORCE
	@mkdir -p $(dir $@)
	@printf 'flavours %s\ndont_use %s\n' '$(CLUSTER_VT)' '$(CLUSTER_DONT_USE)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(ECO1_SYNTH): $(ECO1_BUILD)/src.done $(ECO1_FUNC_SDC) $(ECO1_BASE_SUM) $(ECO1_BUILD)/synth.settings \
               $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk
	@mkdir -p $(dir $@) $(ECO1_STEPS)
	start=$$(date +%s); \
	SYNTH_MACRO_LIBS='$(TILE_SLOW_LIB)' \
	$(call synth_run,$(CLUSTER),$(ECO1_RTL),$(ECO1_FUNC_SDC),$@,$(ECO1_BUILD)/synth,$(CLUSTER_VT),$(CLUSTER_DONT_USE),$(ECO1_THREADS),$(ECO1_BUILD)/synth/synth.log); \
	status=$$?; echo "0_synth $$(( $$(date +%s) - start )) s" >> $(ECO1_STEPS)/seconds.txt; exit $$status

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)

# ----------------------------------------------------------------------------
# Layout steps on release 1.1's routed top
# ----------------------------------------------------------------------------
# Each step reads the database of the one before and writes its own, so a
# failed step restarts from there. The first reads release 1.1's final
# database, which no rule here rebuilds.

# $(call eco1_step,step,script,input database,more variables)
define eco1_step
	@mkdir -p $(ECO1_RESULTS) $(ECO1_STEPS)
	start=$$(date +%s); \
	ECO_INPUT_DB=$(3) ECO_DB=$@ ECO_REPORTS=$(ECO1_STEPS) ECO_STAGE=$(1) $(ECO1_STEP_VARIABLES) $(4) \
	$(call pnr_run,$(ECO1_FLOWDIR)/$(2),$(ECO1_THREADS),$(ECO1_STEPS)/$(1).log); status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO1_STEPS)/seconds.txt; exit $$status
	@grep '^ECO ' $(ECO1_STEPS)/$(1).log || true
endef

$(ECO1_RESULTS)/eco_1_insert.odb: $(ECO1_STEPS)/patch.tcl $(ECO1_BASE_SUM) \
                                  $(ECO1_FLOWDIR)/eco_insert.tcl $(ECO1_FLOWDIR)/eco_common.tcl
	$(call eco1_step,1_insert,eco_insert.tcl,$(ECO1_BASE_RESULTS)/6_final.odb,ECO_BASE_DB=$(ECO1_BASE_RESULTS)/6_final.odb ECO_PATCH=$<)

$(ECO1_RESULTS)/eco_2_place.odb: $(ECO1_RESULTS)/eco_1_insert.odb $(ECO1_FLOWDIR)/eco_place.tcl
	$(call eco1_step,2_place,eco_place.tcl,$<)

$(ECO1_RESULTS)/eco_3_grt.odb: $(ECO1_RESULTS)/eco_2_place.odb $(ECO1_FLOWDIR)/eco_grt.tcl $(CLUSTER_FLOWDIR)/fastroute.tcl
	$(call eco1_step,3_grt,eco_grt.tcl,$<)

$(ECO1_RESULTS)/eco_4_route.odb: $(ECO1_RESULTS)/eco_3_grt.odb $(ECO1_FLOWDIR)/eco_route.tcl
	$(call eco1_step,4_route,eco_route.tcl,$<)

$(ECO1_RESULTS)/eco_5_fill.odb: $(ECO1_RESULTS)/eco_4_route.odb $(ECO1_FLOWDIR)/eco_fill.tcl
	$(call eco1_step,5_fill,eco_fill.tcl,$<)

# Each mode is repaired in a session of its own, on the extraction of the
# database before it.
$(ECO1_RESULTS)/eco_6_func.odb: $(ECO1_RESULTS)/eco_5_fill.odb $(ECO1_STEPS)/5_fill.spef $(ECO1_FLOWDIR)/eco_repair.tcl $(ECO1_FUNC_SDC)
	$(call eco1_step,6_func,eco_repair.tcl,$<,ECO_MODE=func ECO_SDC=$(ECO1_FUNC_SDC) ECO_SPEF=$(ECO1_STEPS)/5_fill.spef)

$(ECO1_RESULTS)/eco_7_shift.odb: $(ECO1_RESULTS)/eco_6_func.odb $(ECO1_STEPS)/6_func.spef $(ECO1_FLOWDIR)/eco_repair.tcl $(ECO1_SHIFT_SDC)
	$(call eco1_step,7_shift,eco_repair.tcl,$<,ECO_MODE=shift ECO_SDC=$(ECO1_SHIFT_SDC) ECO_SPEF=$(ECO1_STEPS)/6_func.spef)

# DEF of a step's database, for OpenRCX
$(ECO1_STEPS)/%.def: $(ECO1_RESULTS)/eco_%.odb $(ECO1_FLOWDIR)/eco_def.tcl
	$(call eco1_step,$*_def,eco_def.tcl,$<,ECO_DEF=$@)

# ----------------------------------------------------------------------------
# Final database, netlist, DEF and GDS
# ----------------------------------------------------------------------------
# The repaired database enters the flow as its routed stage, and the top's
# own final steps write the results, as for release 1.1.
ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(ECO1_BUILD) \
            NUM_CORES=$(ECO1_THREADS) TILE_RESULTS=$(TILE_RESULTS) \
            TILE_SLOW_LIB=$(TILE_SLOW_LIB) TILE_FAST_LIB=$(TILE_FAST_LIB) \
            TILE_VIEW_LEF=$(TILE_VIEW) $(PNR_FLOW_VARIABLES)

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/eco_7_shift.odb $(ECO1_BASE_SUM) $(CLUSTER_FLOWDIR)/final_rc.tcl $(ECO1_FUNC_SDC)
	rm -f $(ECO1_RESULTS)/5_route.* $(ECO1_RESULTS)/6_*
	date +%s > $(ECO1_STEPS)/final.start
	cp $< $(ECO1_RESULTS)/5_route.odb
	waveform=$$(sed -n 's/^create_clock -name fab_clk .*\(-waveform {[^}]*}\).*/\1/p' $(ECO1_FUNC_SDC)); \
	test -n "$$waveform" || { echo "ECO 1: no fab_clk waveform in $(ECO1_FUNC_SDC)"; exit 1; }; \
	sed "/^create_clock -name fab_clk /s/ \[get_ports/ $$waveform [get_ports/" \
	  $(ECO1_BASE_RESULTS)/5_route.sdc > $(ECO1_RESULTS)/5_route.sdc; \
	test "$$(grep -c -- "^create_clock -name fab_clk .*$$waveform" $(ECO1_RESULTS)/5_route.sdc)" = 1 || \
	  { echo "ECO 1: the fab_clk waveform did not go into 5_route.sdc"; exit 1; }
	$(ECO1_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ECO1_FLOW) do-gds
	mv $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/6_final_router.spef
	echo "8_final $$(( $$(date +%s) - $$(cat $(ECO1_STEPS)/final.start) )) s" >> $(ECO1_STEPS)/seconds.txt

# ----------------------------------------------------------------------------
# Slack of every corner and mode
# ----------------------------------------------------------------------------
# Each corner and mode in a session of its own, on OpenRCX's extraction, for
# the ECO and for release 1.1 beside it.
ECO1_CORNERS = slow:ss typical:tt fast:ff
ECO1_MODES   = func shift

# $(call eco1_timing,database,spef,prefix,functional SDC,modes)
define eco1_timing
	@mkdir -p $(ECO1_STEPS)/timing
	@rm -f $(ECO1_STEPS)/timing/$(3)_*.txt
	@set -e; for pair in $(ECO1_CORNERS); do for mode in $(5); do \
	  corner=$${pair%:*}; view=$${pair#*:}; sdc=$(ECO1_SHIFT_SDC); [ $$mode = shift ] || sdc=$(4); \
	  ECO_INPUT_DB=$(1) ECO_SPEF=$(2) ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ENDPOINTS=$(ECO1_STEPS)/endpoints.txt \
	  ECO_TILE_LIB=$(TILE_VIEWS_DIR)/drp_tile_$$view.lib ECO_SDC=$$sdc \
	  ECO_TIMING_OUT=$(ECO1_STEPS)/timing/$(3)_$${corner}_$$mode.txt FLOW_HOME=$(FLOW_HOME) TILE_COMMON=$(ROOT)/flow/common \
	  $(PNR_EXE) -threads $(ECO1_THREADS) -exit $(ECO1_FLOWDIR)/eco_slack.tcl \
	    > $(ECO1_STEPS)/timing/$(3)_$${corner}_$$mode.log 2>&1; \
	done; done
	sed 's/^/$(3)  /' $(ECO1_STEPS)/timing/$(3)_*.txt > $@
endef

$(ECO1_STEPS)/timing_eco.txt: $(ECO1_RESULTS)/6_final.spef $(ECO1_RESULTS)/eco_1_insert.odb $(ECO1_BASE_SUM) \
                              $(ECO1_FLOWDIR)/eco_slack.tcl $(ECO1_FUNC_SDC)
	$(call eco1_timing,$(ECO1_RESULTS)/6_final.odb,$<,eco,$(ECO1_FUNC_SDC),$(ECO1_MODES))

$(ECO1_STEPS)/timing_release.txt: $(ECO1_RESULTS)/eco_1_insert.odb $(ECO1_BASE_SUM) $(ECO1_FLOWDIR)/eco_slack.tcl
	$(call eco1_timing,$(ECO1_BASE_RESULTS)/6_final.odb,$(ECO1_BASE_RESULTS)/6_final.spef,release,$(CLUSTER_SDC),$(ECO1_MODES))

# Release 1.1's layout under the ECO's functional constraints, whose
# fab_clk falls at the duty limit
$(ECO1_STEPS)/timing_release_duty.txt: $(ECO1_RESULTS)/eco_1_insert.odb $(ECO1_BASE_SUM) $(ECO1_FLOWDIR)/eco_slack.tcl $(ECO1_FUNC_SDC)
	$(call eco1_timing,$(ECO1_BASE_RESULTS)/6_final.odb,$(ECO1_BASE_RESULTS)/6_final.spef,duty,$(ECO1_FUNC_SDC),func)
