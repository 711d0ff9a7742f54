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

SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
EARLY_CORES   ?= 4
CHECK_OUT     ?= $(ROOT)/build/check

.PHONY: check bench-tile bench-cluster early-tile early-cluster contexts model

# ----------------------------------------------------------------------------
# Continuous-integration checks
# ----------------------------------------------------------------------------
check:
	bash $(ROOT)/tests/run_checks.sh

bench-tile:
	$(SIGNOFF) run signoff/drp_tile.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/drp_tile.bench

bench-cluster:
	$(SIGNOFF) run signoff/drp_cluster.toml --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out $(CHECK_OUT)/drp_cluster.bench

early-tile: $(TILE_BUILD)/placed.def
	$(SIGNOFF) run signoff/drp_tile.toml --early $< \
	  -j $(EARLY_CORES) --out $(CHECK_OUT)/drp_tile.early

early-cluster: $(CLUSTER_BOX_NETLIST)
	$(SIGNOFF) run signoff/drp_cluster.toml --early $< \
	  -j $(EARLY_CORES) --out $(CHECK_OUT)/drp_cluster.early

# ----------------------------------------------------------------------------
# Own simulations and models
# ----------------------------------------------------------------------------
contexts:
	bash $(ROOT)/tests/run_contexts.sh

model:
	bash $(ROOT)/model/murphi/run_models.sh
