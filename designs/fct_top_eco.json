{
  "top": "fct_top",
  "files": [
    "rtl/fct_pkg.sv",
    "rtl/fct_gf_pkg.sv",
    "rtl/fct_sram_tp_128x64.sv",
    "rtl/fct_sram_tp_64x64.sv",
    "rtl/fct_clock_gate.sv",
    "rtl/fct_checks_arm.sv",
    "rtl/fct_lane_lock.sv",
    "rtl/fct_deskew.sv",
    "rtl/fct_reinterleave.sv",
    "rtl/fct_lane_front.sv",
    "rtl/fct_symbol_gearbox.sv",
    "rtl/fct_rs_syndrome.sv",
    "rtl/fct_rs_keyeq.sv",
    "rtl/fct_rs_chien.sv",
    "rtl/fct_rs_correct.sv",
    "rtl/fct_rs_decoder.sv",
    "build/eco/source/rtl/fct_block_decode.sv",
    "rtl/fct_gmp_mapper.sv",
    "rtl/fct_port_regs.sv",
    "rtl/fct_port.sv",
    "rtl/fct_sync.sv",
    "rtl/fct_reset_sync.sv",
    "rtl/fct_clock_mux.sv",
    "rtl/fct_pll.sv",
    "rtl/fct_clock_reset.sv",
    "rtl/fct_pll_ctrl.sv",
    "rtl/fct_apb_regs.sv",
    "rtl/fct_core_config.sv",
    "rtl/fct_stream_pipe.sv",
    "rtl/fct_ts_mapper.sv",
    "rtl/fct_scan_lockup.sv",
    "rtl/fct_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "fct_tb",
    "files": [
      "tb/fct_tb_if.sv",
      "tb/fct_tb_pkg.sv",
      "tb/fct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=skew",
      "+test=load_step",
      "+test=steering",
      "+test=lock_loss",
      "+test=calendar",
      "+test=resets",
      "+test=pll",
      "+test=registers",
      "+test=lane_stop",
      "+test=startup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fct_model/__init__.py",
  "macros": [
    "fct_port",
    "fct_pll",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fct_top/config.mk",
    "sdc": [
      "constraints/fct_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
