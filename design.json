{
  "top": "congaree_ice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/ahb_crossing.sv",
    "rtl/ahb_slave.sv",
    "rtl/beat_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/conn_table.sv",
    "rtl/ingress.sv",
    "rtl/mbist.sv",
    "rtl/pass_through.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/crc32c_64.sv",
    "rtl/crc32c_residue.sv",
    "rtl/header_assembler.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/lun_store.sv",
    "rtl/pdu_tracker.sv",
    "rtl/range_store.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/session_store.sv",
    "rtl/straddle_store.sv",
    "rtl/verdict_buffer.sv",
    "rtl/way_compare.sv",
    "rtl/track_core.sv",
    "rtl/verdict_queue.sv",
    "rtl/crc32c_tail.sv",
    "rtl/congaree_ice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "fabric_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "congaree_ice_tb",
    "files": [
      "tb/reference_model.sv",
      "tb/stream_gen.sv",
      "tb/congaree_ice_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=straddle",
      "+test=pipeline",
      "+test=ahb",
      "+test=resets",
      "+test=mbist",
      "+test=passthrough",
      "+test=markers",
      "+test=races",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
