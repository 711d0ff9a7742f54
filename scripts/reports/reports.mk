# ============================================================================
# reports.mk : power, IR and timing reports of the hand-off
# ============================================================================
# The reports read the final layouts of both levels and never start the
# layout flow. The run names are written into every report and the manifest,
# so pass them for other layouts than the defaults.

REPORTS               := $(ROOT)/scripts/reports
REPORTS_TILE_BUILD    ?= $(ROOT)/build/drp_tile
REPORTS_CLUSTER_BUILD ?= $(ROOT)/build/drp_cluster
REPORTS_TILE_RUN      ?= tile-route-5
REPORTS_CLUSTER_RUN   ?= cluster-route-10
REPORTS_WORK          ?= $(ROOT)/build/reports
REPORTS_THREADS       ?= 3
REPORTS_STA           ?= sta
REPORTS_OPENROAD      ?= openroad
HANDOFF               ?= $(ROOT)/build/handoff

REPORTS_TILE_RESULTS     = $(REPORTS_TILE_BUILD)/results/asap7/drp_tile/base
REPORTS_CLUSTER_RESULTS ?= $(REPORTS_CLUSTER_BUILD)/results/asap7/drp_cluster/base
REPORTS_BENCH_ROOT      ?= $(ROOT)
REPORTS_PLATFORM         = $(FLOW_HOME)/platforms/asap7
REPORTS_LEFS             = $(REPORTS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                           $(foreach flavour,R L SL,$(REPORTS_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# The top's wires on M8 and M9 take the values of its own flow, since the
# kit has none for them.
REPORTS_RC = $(REPORTS_PLATFORM)/setRC.tcl
REPORTS_TOP_RC = $(REPORTS_RC) $(ROOT)/flow/cluster/final_rc.tcl

.PHONY: reports reports-power reports-ir reports-timing reports-write reports-eco1

# ----------------------------------------------------------------------------
# All reports
# ----------------------------------------------------------------------------
# A script exits 1 for a missed target and 2 when it can't run. make turns
# every failed recipe into status 2, so each step leaves its scripts' worst
# status in a file. After a miss the next steps still run, and the target
# fails at the end. After a step that could not run, nothing more runs.
reports:
	@mkdir -p $(REPORTS_WORK) && rm -f $(REPORTS_WORK)/*.status
	@missed=0; \
	for step in reports-power reports-ir reports-timing reports-write; do \
	  $(MAKE) --no-print-directory $$step; \
	  status=$$(cat $(REPORTS_WORK)/$$step.status 2> /dev/null || echo 2); \
	  if [ "$$status" = 1 ]; then missed=1; elif [ "$$status" != 0 ]; then \
	    echo "reports: FAIL, $$step could not run"; exit 2; fi; \
	done; \
	python3 $(REPORTS)/manifest.py --handoff $(HANDOFF) \
	  --tile-run $(REPORTS_TILE_RUN) --cluster-run $(REPORTS_CLUSTER_RUN) || exit 2; \
	[ $$missed -eq 0 ] || { echo "reports: written, and a target is missed"; exit 1; }

# $(call reports_step,command): run the command unless a script before it
# could not run, and keep the worst status
reports_step = { [ $$status -ge 2 ] || { $(1); code=$$?; [ $$code -le $$status ] || status=$$code; }; }
reports_end  = echo $$status > $(REPORTS_WORK)/$@.status; exit $$status

# ----------------------------------------------------------------------------
# Power of both levels
# ----------------------------------------------------------------------------
reports-power:
	@mkdir -p $(REPORTS_WORK); status=0; \
	$(call reports_step,python3 $(ROOT)/scripts/metrics/power.py --level tile \
	  --simulator $(ROOT)/tools/activity_sim.sh --sta $(REPORTS_STA) --threads $(REPORTS_THREADS) \
	  --out $(REPORTS_WORK)/tile_power --tile-build $(REPORTS_TILE_BUILD) --flow-home $(FLOW_HOME) \
	  --json $(REPORTS_WORK)/tile_power.json --instances); \
	$(call reports_step,python3 $(ROOT)/scripts/metrics/power.py --level cluster \
	  --simulator $(ROOT)/tools/activity_sim.sh --sta $(REPORTS_STA) --threads $(REPORTS_THREADS) \
	  --out $(REPORTS_WORK)/cluster_power --tile-build $(REPORTS_TILE_BUILD) \
	  --cluster-build $(REPORTS_CLUSTER_BUILD) --cluster-results $(REPORTS_CLUSTER_RESULTS) \
	  --bench-root $(REPORTS_BENCH_ROOT) --flow-home $(FLOW_HOME) \
	  --json $(REPORTS_WORK)/cluster_power.json --instances); \
	$(reports_end)

# ----------------------------------------------------------------------------
# Static drop per rail
# ----------------------------------------------------------------------------
reports-ir:
	@mkdir -p $(REPORTS_WORK); status=0; \
	$(call reports_step,python3 $(REPORTS)/ir.py --level tile --power $(REPORTS_WORK)/tile_power.json \
	  --instances $(REPORTS_WORK)/tile_power/instances --def $(REPORTS_TILE_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(REPORTS_LEFS)) $(addprefix --rc ,$(REPORTS_RC)) \
	  --openroad $(REPORTS_OPENROAD) --threads $(REPORTS_THREADS) \
	  --out $(REPORTS_WORK)/tile_ir --json $(REPORTS_WORK)/tile_ir.json); \
	$(call reports_step,python3 $(REPORTS)/ir.py --level cluster --power $(REPORTS_WORK)/cluster_power.json \
	  --instances $(REPORTS_WORK)/cluster_power/instances --def $(REPORTS_CLUSTER_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(REPORTS_LEFS) $(REPORTS_CLUSTER_BUILD)/views/drp_tile.lef) \
	  $(addprefix --rc ,$(REPORTS_TOP_RC)) --sources $(REPORTS_CLUSTER_BUILD)/reports/power_sources.toml \
	  --map VDD --openroad $(REPORTS_OPENROAD) --threads $(REPORTS_THREADS) \
	  --out $(REPORTS_WORK)/cluster_ir --json $(REPORTS_WORK)/cluster_ir.json); \
	$(reports_end)

# ----------------------------------------------------------------------------
# Timing of each level, flat cluster included
# ----------------------------------------------------------------------------
reports-timing:
	@mkdir -p $(REPORTS_WORK); status=0; \
	$(call reports_step,python3 $(REPORTS)/timing.py --tile-build $(REPORTS_TILE_BUILD) \
	  --cluster-build $(REPORTS_CLUSTER_BUILD) --cluster-results $(REPORTS_CLUSTER_RESULTS) \
	  $(if $(REPORTS_CLUSTER_FUNC_SDC),--cluster-func-sdc $(REPORTS_CLUSTER_FUNC_SDC)) --sta $(REPORTS_STA) --threads $(REPORTS_THREADS) \
	  --out $(REPORTS_WORK)/timing --json $(REPORTS_WORK)/timing.json); \
	$(reports_end)

# ----------------------------------------------------------------------------
# Reports into the hand-off folder
# ----------------------------------------------------------------------------
# The path reports of every session are copied beside the tables.
reports-write:
	@mkdir -p $(REPORTS_WORK) $(HANDOFF)/reports; status=0; \
	$(call reports_step,python3 $(REPORTS)/write_reports.py --work $(REPORTS_WORK) \
	  --out $(HANDOFF)/reports --tile-run $(REPORTS_TILE_RUN) --cluster-run $(REPORTS_CLUSTER_RUN)); \
	for session in $(REPORTS_WORK)/timing/*_*_*; do \
	  for file in $$session/setup_*.txt $$session/hold_*.txt; do \
	    [ ! -f $$file ] || cp $$file $(HANDOFF)/reports/timing_$$(basename $$session)_$$(basename $$file); \
	  done; \
	done; \
	$(reports_end)

# ----------------------------------------------------------------------------
# Reports of the ECO 1 top
# ----------------------------------------------------------------------------
# The ECO's routed top with release 1.1's tile, views and bump list, and the
# bench of the patched copy. The work and report folders are the ECO's own,
# so the release's hand-off stays as it is. eco1_final is in
# scripts/flat_timing.mk.
REPORTS_ECO1_RUN      ?= eco-1
REPORTS_ECO1_TILE_RUN ?= tile-route-9
REPORTS_ECO1_WORK     ?= $(ROOT)/build/eco1/reports
REPORTS_ECO1_HANDOFF  ?= $(ROOT)/build/eco1/handoff

reports-eco1:
	$(eco1_final)
	$(MAKE) --no-print-directory reports REPORTS_TILE_BUILD=$(TILE_BUILD) REPORTS_CLUSTER_BUILD=$(CLUSTER_BUILD) \
	  REPORTS_CLUSTER_RESULTS=$(ECO1_RESULTS) REPORTS_CLUSTER_FUNC_SDC=$(ECO1_FUNC_SDC) REPORTS_BENCH_ROOT=$(ECO1_SRC) \
	  REPORTS_TILE_RUN=$(REPORTS_ECO1_TILE_RUN) REPORTS_CLUSTER_RUN=$(REPORTS_ECO1_RUN) REPORTS_WORK=$(REPORTS_ECO1_WORK) HANDOFF=$(REPORTS_ECO1_HANDOFF)
