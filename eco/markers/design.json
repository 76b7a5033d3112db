{
  "top": "congaree_ice",
  "files": [
    "build/eco/markers/src/rtl/sync_2ff.sv",
    "build/eco/markers/src/rtl/ahb_crossing.sv",
    "build/eco/markers/src/rtl/ahb_slave.sv",
    "build/eco/markers/src/rtl/beat_delay.sv",
    "build/eco/markers/src/rtl/clock_gate.sv",
    "build/eco/markers/src/rtl/clock_mux.sv",
    "build/eco/markers/src/rtl/sram_1p_512x64.sv",
    "build/eco/markers/src/rtl/conn_table.sv",
    "build/eco/markers/src/rtl/ingress.sv",
    "build/eco/markers/src/rtl/mbist.sv",
    "build/eco/markers/src/rtl/pass_through.sv",
    "build/eco/markers/src/rtl/regs.sv",
    "build/eco/markers/src/rtl/reset_sync.sv",
    "build/eco/markers/src/rtl/crc32c_64.sv",
    "build/eco/markers/src/rtl/crc32c_residue.sv",
    "build/eco/markers/src/rtl/header_assembler.sv",
    "build/eco/markers/src/rtl/sram_1p_256x64.sv",
    "build/eco/markers/src/rtl/lun_store.sv",
    "build/eco/markers/src/rtl/pdu_tracker.sv",
    "build/eco/markers/src/rtl/range_store.sv",
    "build/eco/markers/src/rtl/sram_2p_512x32.sv",
    "build/eco/markers/src/rtl/session_store.sv",
    "build/eco/markers/src/rtl/straddle_store.sv",
    "build/eco/markers/src/rtl/verdict_buffer.sv",
    "build/eco/markers/src/rtl/way_compare.sv",
    "build/eco/markers/src/rtl/track_core.sv",
    "build/eco/markers/src/rtl/verdict_queue.sv",
    "build/eco/markers/src/rtl/crc32c_tail.sv",
    "build/eco/markers/src/rtl/congaree_ice.sv"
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
      "build/eco/markers/src/tb/reference_model.sv",
      "build/eco/markers/src/tb/stream_gen.sv",
      "build/eco/markers/src/tb/congaree_ice_tb.sv"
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
