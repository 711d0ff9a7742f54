# ============================================================================
# Makefile : build, test and sign-off targets of Eskilstuna-DRP
# ============================================================================

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export ROOT
SHELL := /bin/bash

include $(ROOT)/flow/Makefile.flow
include $(ROOT)/tools/equiv.mk
include $(ROOT)/tools/cluster.mk
include $(ROOT)/scripts/flat_timing.mk
include $(ROOT)/scripts/metrics/metrics.mk
include $(ROOT)/tools/sim.mk
include $(ROOT)/scripts/reports/reports.mk
include $(ROOT)/tools/eco1.mk
include $(ROOT)/eco/eco1.mk
include $(ROOT)/formal/reset_powerup/powerup.mk

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
EARLY_CORES   ?= 4
CHECK_OUT     ?= $(ROOT)/build/check

.PHONY: check bench-tile bench-cluster bench-eco1 early-tile early-cluster contexts model signoff handoff handoff-files overlap-cluster overlap-cases kit-lef

# ----------------------------------------------------------------------------
# Run-time technology LEF
# ----------------------------------------------------------------------------
# The kit's technology LEF with an OVERLAP layer declared, which both sign-off
# configurations read so that the tile's L is its outline there.
KIT_TECH_LEF = $(ROOT)/build/kit/asap7_tech_overlap.lef

$(KIT_TECH_LEF): $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(ROOT)/flow/common/overlap_tech.py
	@mkdir -p $(dir $@)
	python3 $(ROOT)/flow/common/overlap_tech.py $< $@

kit-lef: $(KIT_TECH_LEF)

# ----------------------------------------------------------------------------
# Continuous-integration checks
# ----------------------------------------------------------------------------
check:
	bash $(ROOT)/tests/run_checks.sh

bench-tile: $(KIT_TECH_LEF)
	$(SIGNOFF) run signoff/drp_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/drp_tile.bench

bench-cluster: $(KIT_TECH_LEF)
	$(SIGNOFF) run signoff/drp_cluster.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/drp_cluster.bench

# The ECO 1 configuration reads the patched copy of the sources
bench-eco1: $(KIT_TECH_LEF)
	bash $(ROOT)/eco/apply.sh $(ROOT)/eco/eco1 $(ROOT)/build/eco1/src
	$(SIGNOFF) run signoff/drp_cluster_eco1.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/drp_cluster_eco1.bench

early-tile: $(TILE_BUILD)/placed.def $(KIT_TECH_LEF)
	$(SIGNOFF) run signoff/drp_tile.toml --early $< \
	  -j $(EARLY_CORES) --out $(CHECK_OUT)/drp_tile.early

early-cluster: $(CLUSTER_BOX_NETLIST) $(KIT_TECH_LEF)
	$(SIGNOFF) run signoff/drp_cluster.toml --early $< \
	  -j $(EARLY_CORES) --out $(CHECK_OUT)/drp_cluster.early

# ----------------------------------------------------------------------------
# Own simulations and models
# ----------------------------------------------------------------------------
contexts:
	bash $(ROOT)/tests/run_contexts.sh

model:
	bash $(ROOT)/model/murphi/run_models.sh

# ----------------------------------------------------------------------------
# ECO 1: the frozen sources with the ECO's patches applied
# ----------------------------------------------------------------------------
ECO1_SRC ?= $(ROOT)/build/eco1/src

.PHONY: eco1-src
eco1-src:
	bash $(ROOT)/eco/apply.sh $(ROOT)/eco/eco1 $(ECO1_SRC)

# ----------------------------------------------------------------------------
# ECO 1: the top's own checks on the ECO's layout
# ----------------------------------------------------------------------------
# The checks run one at a time, because flat timing, the metrics and power
# each hold several GB. Every check runs, and the target fails at the end if
# one failed. reports-eco1 runs the power script, with its idle and two-tile
# limits, before the drop per rail, so power-eco1 is not listed again.
ECO1_CHECKS     ?= overlap-eco1 legal-eco1 scan-cluster-eco1 fourstate-cluster-eco1 metrics-eco1 flat-timing-eco1 reports-eco1
ECO1_CHECKS_LOG ?= $(ROOT)/build/eco1/checks

.PHONY: eco1-checks
eco1-checks:
	$(eco1_final)
	@mkdir -p $(ECO1_CHECKS_LOG); failed=0; \
	for check in $(ECO1_CHECKS); do \
	  start=$$(date +%s); result=pass; \
	  $(MAKE) --no-print-directory $$check > $(ECO1_CHECKS_LOG)/$$check.log 2>&1 || { result=FAIL; failed=$$((failed + 1)); }; \
	  printf '%-24s %-4s %6d s\n' $$check $$result $$(( $$(date +%s) - start )); \
	  [ $$result = pass ] || tail -n 5 $(ECO1_CHECKS_LOG)/$$check.log | sed 's/^/    /'; \
	done; \
	echo "eco1-checks: $$(( $(words $(ECO1_CHECKS)) - failed )) passed, $$failed failed, logs in $(ECO1_CHECKS_LOG)"; \
	[ $$failed -eq 0 ]

# Picture of the ECO's routed layout
ECO1_PICTURE ?= $(ROOT)/build/eco1/pictures/drp_cluster_eco1_routed.png

.PHONY: eco1-picture
eco1-picture:
	@test -f $(ECO1_RESULTS)/6_final.def || { echo "eco1-picture: no routed layout in $(ECO1_RESULTS)"; exit 1; }
	@mkdir -p $(dir $(ECO1_PICTURE))
	$(call cluster_picture,$(ECO1_RESULTS)/6_final.def,$(ECO1_PICTURE))
	@test -s $(ECO1_PICTURE) || { echo "eco1-picture: no picture written"; exit 1; }

# ----------------------------------------------------------------------------
# Whole sign-off and hand-off views
# ----------------------------------------------------------------------------
# Outside CI, because it builds both levels before signing them off.
signoff:
	bash $(ROOT)/scripts/run_signoff.sh

# The top's cells may lie in a tile's notch but never on its L, which the
# sign-off command's macro check, taking a tile as its bounding box, can't
# tell apart. The same check keeps the Ls apart and inside the die.
overlap-cluster:
	python3 $(ROOT)/scripts/check_tile_overlap.py --def $(CLUSTER_RESULTS)/6_final.def \
	  --view $(TILE_VIEW) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# the overlap check on its own good and bad layouts
overlap-cases:
	bash $(ROOT)/tests/cases/overlap/check_cases.sh

# The sign-off command's legality item fails its padding test at every tile,
# which it takes as its bounding box. OpenROAD's legality check runs here on
# the top's own cells, with each tile replaced by fixed blocks over its L.
LEGAL_EXE     ?= openroad
LEGAL_TIMEOUT ?= 1800
LEGAL_OUT     ?= $(ROOT)/build/legal
LEGAL_NAME    ?= drp_cluster
LEGAL_LEFS     = $(CLUSTER_KIT_LEF)/asap7_tech_1x_201209.lef \
                 $(foreach vt,$(CLUSTER_VT),$(CLUSTER_KIT_LEF)/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

.PHONY: legal-cluster legal-eco1 legal-cases
legal-cluster:
	@mkdir -p $(LEGAL_OUT)
	@LEGAL_LEFS='$(LEGAL_LEFS)' LEGAL_VIEW=$(TILE_VIEW) LEGAL_DEF=$(CLUSTER_RESULTS)/6_final.def \
	timeout $(LEGAL_TIMEOUT) $(LEGAL_EXE) -no_splash -threads 1 -exit $(ROOT)/scripts/check_legality.tcl \
	  > $(LEGAL_OUT)/$(LEGAL_NAME).log 2>&1; status=$$?; \
	awk '/^(FIGURE|check_legality)/ || /check failed/ { print; shown = 0; next } \
	     /^ / && shown < 10 { print; shown++ }' $(LEGAL_OUT)/$(LEGAL_NAME).log; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(LEGAL_OUT)/$(LEGAL_NAME).log)" != "check_legality: pass" ]; then \
	  echo "legal: FAIL (exit $$status), log in $(LEGAL_OUT)/$(LEGAL_NAME).log"; exit 1; fi

legal-eco1:
	$(eco1_final)
	$(MAKE) --no-print-directory legal-cluster CLUSTER_RESULTS=$(ECO1_RESULTS) LEGAL_NAME=drp_cluster_eco1

# the legality check on its own good and bad layouts
legal-cases:
	LEGAL_EXE=$(LEGAL_EXE) FLOW_HOME=$(FLOW_HOME) bash $(ROOT)/tests/cases/legality/check_cases.sh

HANDOFF ?= $(ROOT)/build/handoff
HANDOFF_CLUSTER_RESULTS = $(ROOT)/build/drp_cluster/results/asap7/drp_cluster/base

handoff: tile-views
	$(MAKE) --no-print-directory -f $(ROOT)/tools/cluster.mk cluster-views
	$(MAKE) --no-print-directory handoff-files

# The databases are the router's own, which OpenROAD can't read.

handoff-files:
	@mkdir -p $(HANDOFF)/drp_tile $(HANDOFF)/drp_cluster
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.v \
	   $(TILE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.sdc $(TILE_VIEWS)/drp_tile.lef $(TILE_VIEW_LIBS) \
	   $(HANDOFF)/drp_tile/
	cp $(addprefix $(HANDOFF_CLUSTER_RESULTS)/6_final.,gds odb v spef sdc) \
	   $(ROOT)/build/drp_cluster/handoff/drp_cluster.lef \
	   $(addprefix $(ROOT)/build/drp_cluster/handoff/drp_cluster_,ss.lib tt.lib ff.lib) $(HANDOFF)/drp_cluster/
	cp $(ROOT)/constraints/drp_tile/func.sdc $(HANDOFF)/drp_tile/drp_tile_func.sdc
	cp $(ROOT)/constraints/drp_tile/shift.sdc $(HANDOFF)/drp_tile/drp_tile_shift.sdc
	cp $(ROOT)/constraints/drp_cluster/func.sdc $(HANDOFF)/drp_cluster/drp_cluster_func.sdc
	cp $(ROOT)/constraints/drp_cluster/shift.sdc $(HANDOFF)/drp_cluster/drp_cluster_shift.sdc
	python3 $(ROOT)/scripts/reports/manifest.py --handoff $(HANDOFF) \
	  --tile-run $(REPORTS_TILE_RUN) --cluster-run $(REPORTS_CLUSTER_RUN)
	@ls -1 $(HANDOFF)/drp_tile $(HANDOFF)/drp_cluster
