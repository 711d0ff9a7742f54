# ============================================================================
# tools.mk : synthesis and place-and-route programs and their options
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------
SYNTH_EXE := gatesyn
PNR_EXE   := /usr/local/bin/laypnr

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call synth_run,top,rtl files,sdc,netlist,report folder,flavours,dont-use,threads,log)
define synth_run
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
	SYNTH_REPORTS='$(5)' SYNTH_VT='$(6)' SYNTH_DONT_USE='$(7)' SYNTH_THREADS='$(8)' \
	SYNTH_LIB_DIR='$(FLOW_HOME)/platforms/asap7/lib/NLDM' SYNTH_SDC_DIR=/opt/signoff \
	$(SYNTH_EXE) $(ROOT)/tools/synth.tcl > $(9) 2>&1
endef

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The flow's make runs with the router in place of OpenROAD and reads the
# rest of its settings from the design's config.mk.
PNR_FLOW_VARIABLES := OPENROAD_EXE=$(PNR_EXE)

# $(call pnr_run,script,threads,log): one session of the router
define pnr_run
	$(PNR_EXE) -threads $(2) -exit $(1) > $(3) 2>&1
endef

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | head -1

endif
