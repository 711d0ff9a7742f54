# ============================================================================
# sim.mk : scan shift and four-state simulations of both levels
# ============================================================================

ifndef SIM_MK
SIM_MK := 1

ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(ROOT)/tools/tools.mk

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------
SIM_EXE         := poppy
SIM_SEED        ?= 1
SIM_OPTIONS      = -nospecify --seed $(SIM_SEED) --threads 1 --build-threads 1
SIM_PNR_THREADS ?= 2
SIM_BUILD       ?= $(ROOT)/build/sim

# ----------------------------------------------------------------------------
# Netlists and RTL
# ----------------------------------------------------------------------------
TILE_RESULTS        ?= $(ROOT)/build/drp_tile/results/asap7/drp_tile/base
CLUSTER_RESULTS     ?= $(ROOT)/build/drp_cluster/results/asap7/drp_cluster/base
SIM_TILE_NETLIST    ?= $(TILE_RESULTS)/6_final.v
SIM_CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
SIM_TILE_PLACED     := $(SIM_BUILD)/netlists/drp_tile_placed.v
SIM_CLUSTER_PLACED  := $(SIM_BUILD)/netlists/drp_cluster_placed.v

SIM_TILE_RTL    = $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(ROOT)/rtl/tile/*.sv))
SIM_CLUSTER_RTL = $(SIM_TILE_RTL) $(sort $(wildcard $(ROOT)/rtl/cluster/*.sv))

SIM_COMMIT = $$(git -C $(ROOT) rev-parse --short HEAD)

.PHONY: scan-tile scan-cluster fourstate-tile fourstate-cluster sim-tile-placed sim-cluster-placed

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# $(call sim_inputs,check,files): fail on a missing input, then name each
define sim_inputs
	@for file in $(2); do \
	  [ -f "$$file" ] || { echo "$(1): FAIL, no netlist $$file"; exit 1; }; \
	  echo "$(1): $$file $$(sha256sum "$$file" | cut -c1-12), commit $(SIM_COMMIT)"; \
	done
endef

# $(call scan_run,check,top,chains,trace options,netlists,bench options)
# The chains are traced in the netlist and shifted in simulation. The
# simulation runs even where the trace fails, so that it shows what a
# broken chain does.
define scan_run
	@rm -rf $(SIM_BUILD)/$(1) && mkdir -p $(SIM_BUILD)/$(1)
	@cd $(SIM_BUILD)/$(1) && status=0; \
	python3 $(ROOT)/scripts/scan_chains.py --top $(2) --chains $(3) $(4) \
	  --plusargs chains.args --json chains.json $(5) > trace.log 2>&1 || status=1; \
	cat trace.log; \
	if ! python3 $(ROOT)/scripts/sim_cells.py --cells cells.v --list files.f $(5) > cells.log 2>&1; then \
	  cat cells.log; echo "$(1): FAIL, no cell models"; exit 1; \
	fi; \
	[ -s chains.args ] || { echo "$(1): FAIL, no chain list"; exit 1; }; \
	$(SIM_EXE) sim -f files.f $(ROOT)/tests/scan/scan_shift_tb.sv $(6) --top scan_shift_tb \
	  $(SIM_OPTIONS) $$(cat chains.args) > shift.log 2>&1 || status=1; \
	grep -E '^(chain|scan shift)' shift.log || tail -n 20 shift.log; \
	grep -q '^scan shift: $(3) of $(3) chains pass' shift.log || status=1; \
	if [ $$status -eq 0 ]; then \
	  echo "$(1): pass, $$(sed -n 's/^scan_chains: pass, //p' trace.log), shifted in simulation"; \
	else \
	  echo "$(1): FAIL, see $(SIM_BUILD)/$(1)"; exit 1; \
	fi
endef

# $(call fourstate_run,check,step,bench,sources[,prepare,options]): one
# four-state run, which leaves its verdict in the step's folder
define fourstate_run
	mkdir -p $(SIM_BUILD)/$(1)/$(2) && cd $(SIM_BUILD)/$(1)/$(2) && \
	python3 $(ROOT)/scripts/sim_cells.py --cells cells.v --list files.f $(4) > cells.log 2>&1 && \
	$(if $(5),$(5) &&) \
	$(SIM_EXE) sim -f files.f $(ROOT)/tests/fourstate/$(3).sv --top $(3) $(SIM_OPTIONS) $(6) > run.log 2>&1; \
	cd $(SIM_BUILD)/$(1)/$(2) && if grep -q '^fourstate: pass' run.log 2> /dev/null; then \
	  grep -E '^fourstate: (pass|seed)' run.log | sed "s/^/$(2) /"; echo pass > verdict; \
	elif [ -f run.log ]; then \
	  grep '^fourstate' run.log | sed "s/^/$(2) /" || tail -n 20 run.log; \
	else \
	  tail -n 20 *.log; \
	fi
endef

# $(call fourstate_close,check,steps,what): pass only if every step passed
define fourstate_close
	@cd $(SIM_BUILD)/$(1) && failed=$$(for step in $(2); do [ -f $$step/verdict ] || echo $$step; done); \
	if [ -z "$$failed" ]; then echo "$(1): pass, $(3)"; \
	else echo "$(1): FAIL in" $$failed; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan-tile:
	$(call sim_inputs,$@,$(SIM_TILE_NETLIST))
	$(call scan_run,$@,drp_tile,4,,$(SIM_TILE_NETLIST),)

scan-cluster:
	$(call sim_inputs,$@,$(SIM_CLUSTER_NETLIST) $(SIM_TILE_NETLIST))
	$(call scan_run,$@,drp_cluster,12,--cluster-rule,$(SIM_CLUSTER_NETLIST) $(SIM_TILE_NETLIST),+define+SCAN_CLUSTER)

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
fourstate-tile:
	@rm -rf $(SIM_BUILD)/$@ && mkdir -p $(SIM_BUILD)/$@
	@$(call fourstate_run,$@,rtl,drp_tile_fourstate_tb,$(SIM_TILE_RTL)) || true
	$(call sim_inputs,$@,$(SIM_TILE_NETLIST))
	@$(call fourstate_run,$@,netlist,drp_tile_fourstate_tb,$(SIM_TILE_NETLIST)) || true
	$(call fourstate_close,$@,rtl netlist,RTL and netlist)

# The cluster's handshake registers start from values drawn from each seed
# and every other register from X, as the bench explains. Seeds 1 to 10
# start both handshake machines in each of their four codes.
FOURSTATE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
FOURSTATE_STEPS  = $(foreach seed,$(FOURSTATE_SEEDS),rtl_seed$(seed) netlist_seed$(seed))
FOURSTATE_LOADER = python3 $(ROOT)/scripts/fourstate_seed.py --top drp_cluster --cells cells.v --list files.f \
                   --bench $(ROOT)/tests/fourstate/drp_cluster_fourstate_tb.sv --out fourstate_seed.svh

fourstate-cluster:
	@[ $(words $(sort $(FOURSTATE_SEEDS))) -ge 3 ] || { echo "$@: FAIL, fewer than three seeds"; exit 1; }
	@rm -rf $(SIM_BUILD)/$@ && mkdir -p $(SIM_BUILD)/$@
	@for seed in $(FOURSTATE_SEEDS); do \
	  $(call fourstate_run,$@,rtl_seed$$seed,drp_cluster_fourstate_tb,$(SIM_CLUSTER_RTL),$(FOURSTATE_LOADER) > seed.log 2>&1,-I . +fourstate_seed=$$seed) || true; \
	done
	$(call sim_inputs,$@,$(SIM_CLUSTER_NETLIST) $(SIM_TILE_NETLIST))
	@for seed in $(FOURSTATE_SEEDS); do \
	  $(call fourstate_run,$@,netlist_seed$$seed,drp_cluster_fourstate_tb,$(SIM_CLUSTER_NETLIST) $(SIM_TILE_NETLIST),$(FOURSTATE_LOADER) $(SIM_CLUSTER_NETLIST) $(SIM_TILE_NETLIST) > seed.log 2>&1,-I . +fourstate_seed=$$seed) || true; \
	done
	$(call fourstate_close,$@,$(FOURSTATE_STEPS),RTL and netlist from seeds $(FOURSTATE_SEEDS))

# ----------------------------------------------------------------------------
# Netlists of the placed levels
# ----------------------------------------------------------------------------
# For runs before routing, written from the database as global placement
# left it (make sim-tile-placed, then SIM_TILE_NETLIST=$(SIM_TILE_PLACED)).
# $(call sim_placed,target,database,netlist)
define sim_placed
	@[ -f $(2) ] || { echo "$(1): FAIL, no placed database $(2)"; exit 1; }
	@mkdir -p $(dir $(3))
	NETLIST_DB=$(2) NETLIST_FILE=$(3) \
	  $(call pnr_run,$(ROOT)/flow/common/write_netlist.tcl,$(SIM_PNR_THREADS),$(3:.v=.log))
	@echo "$(1): $(3)"
endef

sim-tile-placed:
	$(call sim_placed,$@,$(TILE_RESULTS)/3_3_place_gp.odb,$(SIM_TILE_PLACED))

sim-cluster-placed:
	$(call sim_placed,$@,$(CLUSTER_RESULTS)/3_3_place_gp.odb,$(SIM_CLUSTER_PLACED))

endif
