{
  "top": "drp_cluster",
  "files": [
    "build/eco1/src/rtl/common/drp_clock_gate.sv",
    "build/eco1/src/rtl/common/drp_reset_sync.sv",
    "build/eco1/src/rtl/common/drp_scan_lockup.sv",
    "build/eco1/src/rtl/common/drp_sync.sv",
    "build/eco1/src/rtl/tile/drp_alu.sv",
    "build/eco1/src/rtl/tile/drp_bank.sv",
    "build/eco1/src/rtl/tile/drp_cfg_loader.sv",
    "build/eco1/src/rtl/tile/drp_context_store.sv",
    "build/eco1/src/rtl/tile/drp_event_counter.sv",
    "build/eco1/src/rtl/tile/drp_link_in.sv",
    "build/eco1/src/rtl/tile/drp_link_out.sv",
    "build/eco1/src/rtl/tile/drp_me.sv",
    "build/eco1/src/rtl/tile/drp_pe.sv",
    "build/eco1/src/rtl/tile/drp_row.sv",
    "build/eco1/src/rtl/tile/drp_stc.sv",
    "build/eco1/src/rtl/tile/drp_tile.sv",
    "build/eco1/src/rtl/cluster/drp_async_fifo.sv",
    "build/eco1/src/rtl/cluster/drp_dispatch_node.sv",
    "build/eco1/src/rtl/cluster/drp_dispatcher.sv",
    "build/eco1/src/rtl/cluster/drp_egress_queue.sv",
    "build/eco1/src/rtl/cluster/drp_fabric_rx.sv",
    "build/eco1/src/rtl/cluster/drp_fabric_tx.sv",
    "build/eco1/src/rtl/cluster/drp_ingress_queue.sv",
    "build/eco1/src/rtl/cluster/drp_merger.sv",
    "build/eco1/src/rtl/cluster/drp_reset_control.sv",
    "build/eco1/src/rtl/cluster/drp_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drp_cluster_tb",
    "files": [
      "build/eco1/src/tb/cluster/drp_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cluster"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rewrite",
      "+test=rate",
      "+test=stress",
      "+test=idle",
      "+test=two_tiles",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=long",
      "+test=config_empty",
      "+test=sleep",
      "+test=programs",
      "+test=reset_pulses"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/drp_model/cluster.py",
  "macros": [
    "drp_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/drp_cluster_eco1/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
