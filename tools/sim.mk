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

# SIM_RTL_ROOT holds the rtl/ of the RTL runs, the checkout's unless an
# ECO's patched copy is named
SIM_RTL_ROOT   ?= $(ROOT)
SIM_TILE_RTL    = $(sort $(wildcard $(SIM_RTL_ROOT)/rtl/common/*.sv)) $(sort $(wildcard $(SIM_RTL_ROOT)/rtl/tile/*.sv))
SIM_CLUSTER_RTL = $(SIM_TILE_RTL) $(sort $(wildcard $(SIM_RTL_ROOT)/rtl/cluster/*.sv))

SIM_COMMIT = $$(git -C $(ROOT) rev-parse --short HEAD)

.PHONY: scan-tile scan-cluster fourstate-tile fourstate-cluster sim-tile-placed sim-cluster-placed
.PHONY: scan-cluster-eco1 fourstate-cluster-eco1 powerup-sim powerup-traces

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
# ECO 1 top
# ----------------------------------------------------------------------------
# The same runs on the ECO's routed top and patched RTL, with release 1.1's
# tile, in a build folder of their own
ECO1_SRC         ?= $(ROOT)/build/eco1/src
SIM_ECO1_RESULTS ?= $(if $(ECO1_RESULTS),$(ECO1_RESULTS),$(ROOT)/build/eco1/drp_cluster/results/asap7/drp_cluster/base)
SIM_ECO1         = SIM_CLUSTER_NETLIST=$(SIM_ECO1_RESULTS)/6_final.v SIM_RTL_ROOT=$(ECO1_SRC) SIM_BUILD=$(SIM_BUILD)/eco1

scan-cluster-eco1:
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/sim.mk scan-cluster $(SIM_ECO1)

fourstate-cluster-eco1:
	@[ -f $(ECO1_SRC)/rtl/cluster/drp_reset_control.sv ] || { echo "$@: FAIL, no patched sources in $(ECO1_SRC) (make eco1-src)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(ROOT)/tools/sim.mk fourstate-cluster $(SIM_ECO1)

# ----------------------------------------------------------------------------
# Power-up of the reset handshake
# ----------------------------------------------------------------------------
# The handshake, the fabric ports and both FIFOs' pointers start from values
# drawn from each seed, or from X, under the power-on rule, on the patched
# sources of ECO 1 (make eco1-src). The close runs then give pairs of
# legal pulses after the power-on sequence. POWERUP_SRC=$(ROOT) runs release
# 1.1, POWERUP_MODE=long the runs of the record, and
# POWERUP_CLOSE_ARGS=+powerup_close_short the close runs with pulses of one
# period and up, outside the rule, as their bad input.
POWERUP_SRC        ?= $(ECO1_SRC)
POWERUP_MODE       ?= short
POWERUP_JOBS       ?= 3
POWERUP_CLOSE_ARGS ?=

ifeq ($(POWERUP_MODE),long)
POWERUP_SEEDS       ?= $(shell seq 1 200)
POWERUP_X_SEEDS     ?= $(shell seq 1 20)
POWERUP_CLOSE_SEEDS ?= $(shell seq 1 12)
POWERUP_TRIALS      ?= 3000
else
POWERUP_SEEDS       ?= $(shell seq 1 24)
POWERUP_X_SEEDS     ?= 1 2 3 4
POWERUP_CLOSE_SEEDS ?= 1 2 3
POWERUP_TRIALS      ?= 200
endif

POWERUP_BENCH = $(ROOT)/tests/fourstate/drp_cluster_powerup_tb.sv
POWERUP_RTL   = $(sort $(wildcard $(1)/rtl/common/*.sv)) $(sort $(wildcard $(1)/rtl/tile/*.sv)) \
                $(sort $(wildcard $(1)/rtl/cluster/*.sv))

# $(call powerup_prepare,check,folder,source root): file list and loader
define powerup_prepare
	@[ -f $(3)/rtl/cluster/drp_reset_control.sv ] || { echo "$(1): FAIL, no sources in $(3) (make eco1-src)"; exit 1; }
	@mkdir -p $(2) && cd $(2) && \
	python3 $(ROOT)/scripts/sim_cells.py --cells cells.v --list files.f $(call POWERUP_RTL,$(3)) > cells.log 2>&1 && \
	python3 $(ROOT)/scripts/fourstate_seed.py --top drp_cluster --bench $(POWERUP_BENCH) --out fourstate_seed.svh > seed.log 2>&1 || \
	{ cat $(2)/cells.log $(2)/seed.log; echo "$(1): FAIL, no file list or loader in $(2)"; exit 1; }
	@echo "$(1): $(3)/rtl, commit $(SIM_COMMIT)"
endef

# Runs named on standard input, one "NAME PLUSARGS" a line, a log each. A
# line must not end in a blank, which would join it to the next.
SIM_EMPTY :=
SIM_SPACE := $(SIM_EMPTY) $(SIM_EMPTY)
POWERUP_RUN = xargs -P $(POWERUP_JOBS) -L 1 sh -c 'name=$$0; \
              $(SIM_EXE) sim -f files.f $(POWERUP_BENCH) --top drp_cluster_powerup_tb $(SIM_OPTIONS) -I . "$$@" > $$name.log 2>&1; true'

# $(call powerup_verdicts,names): a run passes only on its own pass line
define powerup_verdicts
	failed=""; \
	for name in $(1); do \
	  grep -q '^powerup: pass' $$name.log 2> /dev/null && continue; \
	  failed="$$failed $$name"; \
	  { grep -E '^powerup: (miss|FAIL|[0-9]+ misses)|FATAL|error' $$name.log || tail -n 5 $$name.log; } | head -n 6 | sed "s/^/$$name: /"; \
	done
endef

POWERUP_NAMES = $(addprefix seed,$(POWERUP_SEEDS)) $(addprefix x,$(POWERUP_X_SEEDS)) $(addprefix close,$(POWERUP_CLOSE_SEEDS))

powerup-sim:
	@[ $(words $(POWERUP_SEEDS) $(POWERUP_X_SEEDS)) -ge 3 ] || { echo "$@: FAIL, fewer than three power-on runs"; exit 1; }
	@[ -z "$(POWERUP_CLOSE_SEEDS)" ] || [ $(POWERUP_TRIALS) -ge 4 ] || { echo "$@: FAIL, fewer trials than pin pairings"; exit 1; }
	@rm -rf $(SIM_BUILD)/$@
	$(call powerup_prepare,$@,$(SIM_BUILD)/$@,$(POWERUP_SRC))
	@cd $(SIM_BUILD)/$@ && { \
	  for seed in $(POWERUP_SEEDS); do echo "seed$$seed +powerup_seed=$$seed"; done; \
	  for seed in $(POWERUP_X_SEEDS); do echo "x$$seed +powerup_seed=$$seed +powerup_x"; done; \
	  for seed in $(POWERUP_CLOSE_SEEDS); do echo "close$$seed +powerup_seed=$$seed +powerup_trials=$(POWERUP_TRIALS)$(addprefix $(SIM_SPACE),$(POWERUP_CLOSE_ARGS))"; done; \
	} | $(POWERUP_RUN)
	@cd $(SIM_BUILD)/$@ && $(call powerup_verdicts,$(POWERUP_NAMES)); \
	rises=$$(grep -h '^powerup: rx_ready rises' *.log | awk '{ print $$4 }' | sort -n | sed -n '1p;$$p' | paste -sd' ' -); \
	echo "$@: power-on rise of rx_ready $${rises% *} to $${rises#* } ns after the later release"; \
	if [ -n "$(POWERUP_CLOSE_SEEDS)" ]; then \
	  grep -h '^powerup: close .* then ' $(addsuffix .log,$(addprefix close,$(POWERUP_CLOSE_SEEDS))) | \
	  awk '{ sub(/,$$/, "", $$5); key = $$3 " then " $$5; trials[key] += $$6; missed[key] += $$8; extra[key] += $$10 } \
	       END { for (key in trials) printf "$@: close %s, %d trials, %d missed, %d extra rises\n", key, trials[key], missed[key], extra[key] }' | sort; \
	  [ $$(grep -h '^powerup: close .* then ' $(addsuffix .log,$(addprefix close,$(POWERUP_CLOSE_SEEDS))) | wc -l) -eq $$((4 * $(words $(POWERUP_CLOSE_SEEDS)))) ] || \
	    failed="$$failed close-summary"; \
	fi; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; \
	echo "$@: pass, $(words $(POWERUP_SEEDS)) seeded and $(words $(POWERUP_X_SEEDS)) X starts, $(words $(POWERUP_CLOSE_SEEDS)) close runs of $(POWERUP_TRIALS) trials"

# Replayed traces of the reset power-up record. Each trace must fail its
# listed check on release 1.1's RTL. On the patched sources a trace under
# the power-on rule must pass all four results (rx, tx, order, settle),
# while a trace outside it (a first pulse from power-up, or an rst_n pulse
# shorter than a clk period) is only reported, as section 2.4.2 promises
# nothing there. Each trace's register values then start the power-on rule
# for POWERUP_CASE_SEEDS seeds, which must pass on the patched sources.
# Every register outside the seeded ones starts at 0 in a replay, because
# the traces leave the datapath out.
POWERUP_CASES      ?= single_rx:rx:outside single_tx:tx:outside single_order:order:outside \
                      hold_tx:tx:under hold_order:order:under hold_rx_again:rx:under
POWERUP_CASE_SEEDS ?= 1 2 3 4
POWERUP_CASE_DIR    = $(ROOT)/tests/cases/powerup

powerup-traces:
	@rm -rf $(SIM_BUILD)/$@
	$(call powerup_prepare,$@,$(SIM_BUILD)/$@/frozen,$(ROOT))
	$(call powerup_prepare,$@,$(SIM_BUILD)/$@/patched,$(POWERUP_SRC))
	@for source in frozen patched; do \
	  cd $(SIM_BUILD)/$@/$$source && for item in $(POWERUP_CASES); do \
	    name=$${item%%:*}; echo "$$name +powerup_case=$(POWERUP_CASE_DIR)/$$name.case --x-initial 0"; \
	    for seed in $(POWERUP_CASE_SEEDS); do \
	      echo "$${name}_rule$$seed +powerup_case=$(POWERUP_CASE_DIR)/$$name.case +powerup_case_rule +powerup_seed=$$seed"; \
	    done; \
	  done | $(POWERUP_RUN); \
	done
	@cd $(SIM_BUILD)/$@ && failed=""; \
	for item in $(POWERUP_CASES); do \
	  name=$${item%%:*}; rest=$${item#*:}; check=$${rest%%:*}; kind=$${rest#*:}; \
	  frozen=$$(sed -n 's/^powerup: result \([a-z]*\) \([a-z]*\).*/\2/p' frozen/$$name.log | paste -sd, -); \
	  patched=$$(sed -n 's/^powerup: result \([a-z]*\) \([a-z]*\).*/\2/p' patched/$$name.log | paste -sd, -); \
	  grep -q "^powerup: result $$check fail" frozen/$$name.log || failed="$$failed frozen/$$name"; \
	  [ "$$kind" = outside ] || [ "$$patched" = pass,pass,pass,pass ] || failed="$$failed patched/$$name"; \
	  [ "$$(echo $$patched | tr , '\n' | wc -l)" -eq 4 ] || failed="$$failed patched/$$name"; \
	  rule_passed=0; frozen_rule_passed=0; \
	  for seed in $(POWERUP_CASE_SEEDS); do \
	    if grep -q '^powerup: pass' patched/$${name}_rule$$seed.log; then rule_passed=$$((rule_passed + 1)); \
	    else failed="$$failed patched/$${name}_rule$$seed"; fi; \
	    ! grep -q '^powerup: pass' frozen/$${name}_rule$$seed.log || frozen_rule_passed=$$((frozen_rule_passed + 1)); \
	  done; \
	  echo "$$name: release 1.1 $${frozen:-no result} (must fail $$check), patched $${patched:-no result} ($$kind the power-on rule)"; \
	  echo "  from its registers under the rule: patched $$rule_passed, release 1.1 $$frozen_rule_passed of $(words $(POWERUP_CASE_SEEDS)) seeds pass"; \
	  grep -h '^powerup: miss' frozen/$$name.log | head -n 2 | sed 's/^powerup:/  release 1.1/'; \
	  grep -h '^powerup: miss' patched/$$name.log | head -n 2 | sed 's/^powerup:/  patched/'; \
	done; \
	if [ -n "$$failed" ]; then echo "$@: FAIL in$$failed"; exit 1; fi; \
	echo "$@: pass, $(words $(POWERUP_CASES)) traces fail on release 1.1 and meet their listings on $(POWERUP_SRC)"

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
