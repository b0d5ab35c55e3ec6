{
  "top": "zermatt_clp",
  "files": [
    "rtl/zclp_pkg.sv",
    "rtl/zclp_allocator.sv",
    "rtl/zclp_classifier.sv",
    "rtl/zclp_clip_engine.sv",
    "rtl/zclp_clip_fetch.sv",
    "rtl/zclp_clip_output.sv",
    "rtl/zclp_clip_share.sv",
    "rtl/zclp_clip_store.sv",
    "rtl/zclp_clip_stream.sv",
    "rtl/zclp_clock_gate.sv",
    "rtl/zclp_fifo.sv",
    "rtl/zclp_fp_div.sv",
    "rtl/zclp_fp_fma.sv",
    "rtl/zclp_intake.sv",
    "rtl/zclp_interp.sv",
    "rtl/zclp_interp_fetch.sv",
    "rtl/zclp_interp_lane.sv",
    "rtl/zclp_interp_weight.sv",
    "rtl/zclp_order.sv",
    "rtl/zclp_outcode_table.sv",
    "rtl/zclp_read_port.sv",
    "rtl/zclp_reg_bridge.sv",
    "rtl/zclp_regs.sv",
    "rtl/zclp_reset_sync.sv",
    "rtl/zclp_retire.sv",
    "rtl/zclp_rf_64x64.sv",
    "rtl/zclp_ring_store.sv",
    "rtl/zclp_skid.sv",
    "rtl/zclp_sram_256x128.sv",
    "rtl/zclp_sram_256x34.sv",
    "rtl/zclp_sram_64x256.sv",
    "rtl/zclp_sync.sv",
    "rtl/zermatt_clp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zermatt_clp_tb",
    "files": [
      "tb/zermatt_clp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_a +seed=1",
      "+test=random_b +seed=2",
      "+test=ring_full +seed=3",
      "+test=culled_strip +seed=4",
      "+test=slot_order +seed=5",
      "+test=degenerate +seed=6",
      "+test=prim_early +seed=7",
      "+test=regs +seed=8",
      "+test=core_reset +seed=9",
      "+test=cfg_reset +seed=10",
      "+test=smoke +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/zclp_model.py",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/zermatt_clp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tri_interval_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
