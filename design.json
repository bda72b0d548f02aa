{
  "top": "lacewing_mctx",
  "files": [
    "rtl/mctx_tables_pkg.sv",
    "rtl/mctx_reset_sync.sv",
    "rtl/mctx_sync.sv",
    "rtl/mctx_clock_gate.sv",
    "rtl/mctx_sram_256x32.sv",
    "rtl/mctx_sram_64x64.sv",
    "rtl/mctx_apb.sv",
    "rtl/mctx_regs.sv",
    "rtl/mctx_frame_seq.sv",
    "rtl/mctx_burst_in.sv",
    "rtl/mctx_modulator.sv",
    "rtl/mctx_sample_file.sv",
    "rtl/mctx_remap.sv",
    "rtl/mctx_ifft.sv",
    "rtl/mctx_mac_lane.sv",
    "rtl/mctx_pfb.sv",
    "rtl/mctx_output.sv",
    "rtl/lacewing_mctx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.1,
      "target_ns": 7.1
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lacewing_mctx_tb",
    "files": [
      "tb/lacewing_mctx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=apb",
      "+test=bursts",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mctx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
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
