# ============================================================================
# flat_timing.mk : flat timing of the cluster across both levels
# ============================================================================

FLAT_OUT         ?= /var/cache/drp/flat
FLAT_STA         ?= sta
FLAT_SESSIONS    ?= func_slow func_fast shift_slow shift_fast
FLAT_TIMEOUT     ?= 5400
FLAT_JOBS        ?=
FLAT_TILE_COPIES ?= 8
FLAT_FUNC_SDC    ?= $(ROOT)/constraints/drp_cluster/func.sdc
FLAT_SHIFT_SDC   ?= $(ROOT)/constraints/drp_cluster/shift.sdc

FLAT_TILE_RESULTS ?= $(ROOT)/build/drp_tile/results/asap7/drp_tile/base
FLAT_TOP_BUILD    ?= $(ROOT)/build/drp_cluster
FLAT_TOP_RESULTS  ?= $(FLAT_TOP_BUILD)/results/asap7/drp_cluster/base
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF    ?= $(FLAT_TILE_RESULTS)/6_final.spef

# ----------------------------------------------------------------------------
# Top netlist, routed or synthesized for a trial
# ----------------------------------------------------------------------------
# FLAT_TRIAL=1 times the routed tiles under the top's synthesized netlist,
# without the top's parasitics or clock tree, so the top's side of every
# figure is only a trial.
ifeq ($(FLAT_TRIAL),1)
FLAT_RUN         ?= trial
FLAT_TOP_NETLIST ?= $(FLAT_TOP_BUILD)/synth/drp_cluster.v
FLAT_TOP_SPEF    ?=
FLAT_TOP_FILES   :=
else
FLAT_RUN         ?= final
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF    ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TOP_FILES   := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)
endif

# ----------------------------------------------------------------------------
# Accepted endpoints without a check, each mode
# ----------------------------------------------------------------------------
# Unconstrained and unclocked counts, above which a session fails. The
# four unconstrained endpoints are the first stages of the synchronizers
# that sample rst_n and fab_rst_n, the falling-edge sampler of rst_n
# included. The pins have no input delay, so sta starts no path at them
# under their set_max_delay.
FLAT_LIMITS_func  ?= 4 0
FLAT_LIMITS_shift ?= 4 0

# ----------------------------------------------------------------------------
# Target
# ----------------------------------------------------------------------------
# The routed files and their final stamps are tested here, never made, so
# that the check never starts a layout run. They are not prerequisites,
# because the ECO 1 stage has rules for its top's files, which would rebuild
# the ECO's layout from a flat timing target. A stamp must be newer than the
# level's routed files, which a run in progress rewrites before its stamp.
FLAT_TILE_BUILD ?= $(ROOT)/build/drp_tile
FLAT_TOP_STAMP  ?= $(FLAT_TOP_BUILD)/final.done
FLAT_STAMPED     = $(FLAT_TILE_BUILD)/final.done:$(FLAT_TILE_RESULTS)/6_final.v \
                   $(FLAT_TILE_BUILD)/final.done:$(FLAT_TILE_RESULTS)/6_final.spef \
                   $(if $(FLAT_TOP_FILES),$(addprefix $(FLAT_TOP_STAMP):,$(FLAT_TOP_FILES)))

.PHONY: flat-timing
flat-timing:
	@for pair in $(FLAT_STAMPED); do \
	  stamp=$${pair%%:*}; file=$${pair#*:}; \
	  if [ ! -f $$file ]; then echo "flat timing: $$file is missing"; exit 1; fi; \
	  if [ ! $$stamp -nt $$file ]; then \
	    echo "flat timing: $$stamp is missing or older than $$file, so that level is not final"; exit 1; fi; \
	done
	FLAT_COMMAND='$(strip make flat-timing $(MAKEOVERRIDES))' \
	FLAT_RUN=$(FLAT_RUN) FLAT_TRIAL='$(FLAT_TRIAL)' FLAT_OUT=$(FLAT_OUT)/$(FLAT_RUN) \
	FLAT_SESSIONS='$(FLAT_SESSIONS)' FLAT_JOBS='$(FLAT_JOBS)' FLAT_STA=$(FLAT_STA) FLAT_TIMEOUT=$(FLAT_TIMEOUT) \
	FLAT_TILE_COPIES=$(FLAT_TILE_COPIES) FLAT_LIBRARIES=$(ROOT)/flow/common/libraries.tcl \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' \
	FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) \
	FLAT_LIMITS_func='$(FLAT_LIMITS_func)' FLAT_LIMITS_shift='$(FLAT_LIMITS_shift)' \
	ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) bash $(ROOT)/scripts/flat_timing.sh

# ----------------------------------------------------------------------------
# ECO 1 top
# ----------------------------------------------------------------------------
# The ECO's routed top is timed with release 1.1's tile. ECO1_BUILD and
# ECO1_RESULTS are the ECO stage's (eco/eco1.mk), and its last stamp must be
# newer than the top's files. The metrics and reports targets of the ECO
# use the same test.
ECO1_FINAL_STAMP ?= $(ECO1_BUILD)/final.done
ECO1_TOP_FILES    = $(addprefix $(ECO1_RESULTS)/6_final.,v def spef)

define eco1_final
	@if [ -z '$(ECO1_RESULTS)' ]; then echo "ECO 1: ECO1_RESULTS is not set"; exit 1; fi
	@for file in $(ECO1_TOP_FILES); do \
	  if [ ! -f $$file ] || [ ! $(ECO1_FINAL_STAMP) -nt $$file ]; then \
	    echo "ECO 1: $$file is missing, or $(ECO1_FINAL_STAMP) is missing or older"; exit 1; fi; \
	done
endef

.PHONY: flat-timing-eco1
flat-timing-eco1:
	$(eco1_final)
	$(MAKE) --no-print-directory flat-timing FLAT_RUN=eco1 \
	  FLAT_TILE_BUILD=$(TILE_BUILD) FLAT_TILE_RESULTS=$(TILE_RESULTS) \
	  FLAT_TOP_BUILD=$(ECO1_BUILD) FLAT_TOP_RESULTS=$(ECO1_RESULTS) FLAT_TOP_STAMP=$(ECO1_FINAL_STAMP) \
	  FLAT_FUNC_SDC=$(ECO1_FUNC_SDC)
