{
  "top": "fct_port",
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
    "rtl/fct_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fct_tb",
    "files": [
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
      "rtl/fct_top.sv",
      "tb/fct_tb_if.sv",
      "tb/fct_tb_pkg.sv",
      "tb/fct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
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
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fct_port/config.mk",
    "sdc": [
      "constraints/fct_port.func.sdc"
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
