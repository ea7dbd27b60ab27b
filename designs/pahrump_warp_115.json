{
  "top": "pahrump_warp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_code.sv",
    "rtl/sram_rowbuf.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/frame_sequencer.sv",
    "rtl/mesh_encoder.sv",
    "rtl/mesh_decoder.sv",
    "rtl/rowbuf_arbiter.sv",
    "rtl/patch_weights.sv",
    "rtl/patch_blend.sv",
    "rtl/patch_stepper.sv",
    "rtl/patch_line_counter.sv",
    "rtl/patch_evaluator.sv",
    "rtl/tile_cache_fill.sv",
    "rtl/tile_cache_prefetch.sv",
    "rtl/tile_cache.sv",
    "rtl/bilinear_filter.sv",
    "rtl/stream_out.sv",
    "rtl/pahrump_warp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6957,
      "target_ns": 8.6957
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pahrump_warp_tb",
    "files": [
      "tb/reg_driver.sv",
      "tb/axi_memory_model.sv",
      "tb/stream_checker.sv",
      "tb/pahrump_warp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=steep",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=rotzoom",
      "+test=border",
      "+test=axi_error",
      "+test=codes",
      "+test=control",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pahrump_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
