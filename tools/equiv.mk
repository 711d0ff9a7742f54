# ============================================================================
# equiv.mk : equivalence of the placed tile with its RTL
# ============================================================================

EQUIV_EXE      := eqcheck
EQUIV_REF_EXE  := gatesyn ref
EQUIV_WALL_S   ?= 1200

# The checker refuses linked paths and inputs in its own folder, so it runs
# in the real build folder with its inputs one level down. Without the reset
# named it searched the relation of the registers from any start and ran out
# of time on the tile at its frozen outline. The tile's rst_n reaches every
# register within three cycles, and eight are given. The stages that
# synthesis writes serve as hints, and with them the proof took under a
# minute.
TILE_EQUIV     = $(realpath $(TILE_BUILD))/equiv
TILE_EQUIV_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: equiv-tile

equiv-tile: $(TILE_BUILD)/place.done
	rm -rf $(TILE_BUILD)/equiv
	mkdir -p $(TILE_BUILD)/equiv/ref $(TILE_BUILD)/equiv/net $(TILE_BUILD)/equiv/out
	cp -r $(TILE_BUILD)/synth/stages $(TILE_EQUIV)/st
	NETLIST_DB=$(TILE_RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(TILE_EQUIV)/net/placed.v \
	  $(call pnr_run,$(ROOT)/flow/common/write_netlist.tcl,$(TILE_THREADS),$(TILE_EQUIV)/out/netlist.log)
	python3 $(ROOT)/scripts/remove_ports.py $(TILE_EQUIV)/net/placed.v $(TILE_EQUIV)/net/functional.v \
	  --top $(TILE) --port scan_out
	cd $(ROOT) && $(EQUIV_REF_EXE) --top $(TILE) --remove-port scan_out \
	  --lib $(TILE_EQUIV_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  -o $(TILE_EQUIV)/ref/ref.v --findings $(TILE_EQUIV)/ref/findings.txt $(TILE_RTL) \
	  > $(TILE_EQUIV)/out/ref.log 2>&1
	{ echo "input_paths:"; \
	  echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
	  echo "  - ['net/functional.v', 'ref/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TILE)'"; \
	  echo "verilog_design2_top: '$(TILE)'"; \
	  printf "liberty_files: ["; \
	  ls $(TILE_EQUIV_LIB)/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib* | sed "s/.*/'&'/" | paste -sd, | tr -d '\n'; \
	  echo "]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "hints: ['st']"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/equiv.log'"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(TILE_EQUIV)/job.yaml
	cd $(TILE_EQUIV) && $(EQUIV_EXE) --config job.yaml > out/verdict.txt 2>&1; \
	  status=$$?; tail -n 2 out/verdict.txt; exit $$status
