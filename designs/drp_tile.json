{
  "top": "drp_tile",
  "files": [
    "rtl/common/drp_clock_gate.sv",
    "rtl/common/drp_reset_sync.sv",
    "rtl/common/drp_sync.sv",
    "rtl/tile/drp_alu.sv",
    "rtl/tile/drp_event_counter.sv",
    "rtl/tile/drp_context_store.sv",
    "rtl/tile/drp_bank.sv",
    "rtl/tile/drp_pe.sv",
    "rtl/tile/drp_me.sv",
    "rtl/tile/drp_row.sv",
    "rtl/tile/drp_stc.sv",
    "rtl/tile/drp_cfg_loader.sv",
    "rtl/tile/drp_link_in.sv",
    "rtl/tile/drp_link_out.sv",
    "rtl/tile/drp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "drp_tile_tb",
    "files": ["tb/tile/drp_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases/tile"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rewrite",
      "+test=stress",
      "+test=idle",
      "+test=config",
      "+test=halt",
      "+test=reset",
      "+test=delay",
      "+test=mask",
      "+test=gaps",
      "+test=clken",
      "+test=datapath",
      "+test=flags"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/drp_model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/drp_tile/func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
