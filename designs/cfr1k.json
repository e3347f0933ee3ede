{
  "top": "cfr_top",
  "files": [
    "rtl/product/cfr1k.sv",
    "rtl/cfr_pkg.sv",
    "rtl/cfr_sync.sv",
    "rtl/cfr_reset_sync.sv",
    "rtl/cfr_clock_gate.sv",
    "rtl/cfr_bank_mem.sv",
    "rtl/cfr_table_mem.sv",
    "rtl/absent/cfr_polar_mem.sv",
    "rtl/cfr_polar_wide.sv",
    "rtl/cfr_reg_port.sv",
    "rtl/cfr_reg_file.sv",
    "rtl/cfr_loader.sv",
    "rtl/cfr_sequencer.sv",
    "rtl/cfr_fft_addr.sv",
    "rtl/cfr_bank_xbar.sv",
    "rtl/cfr_twiddle.sv",
    "rtl/cfr_cmul.sv",
    "rtl/cfr_butterfly.sv",
    "rtl/cfr_projection.sv",
    "rtl/cfr_fft_engine.sv",
    "rtl/cfr_cordic_vector.sv",
    "rtl/cfr_cordic_rotate.sv",
    "rtl/cfr_clip_lane.sv",
    "rtl/cfr_clipper.sv",
    "rtl/cfr_output.sv",
    "rtl/cfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.398,
      "target_ns": 8.398
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "cfr_tb",
    "files": [
      "tb/cfr_tb_protocol.sv",
      "tb/cfr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +verilator+rand+reset+0",
      "+test=framer",
      "+test=framer +seed=2 +gaps=25",
      "+test=schedule",
      "+test=late",
      "+test=alarm",
      "+test=abort"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfr_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_iteration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
