# ============================================================================
# fct_port_eco.toml : sign-off of the partition after the spacing ECO
# ============================================================================

include = ["signoff/fct_port.limits.toml", "signoff/fct_port.common.toml"]
design  = "designs/fct_port_eco.json"

[files]
synth = "build/fct_port_eco/results/1_2_yosys.v"
odb   = "build/fct_port_eco/results/6_final.odb"
gds   = "build/fct_port_eco/results/6_final.gds"

# ============================================================================
# Start-up that overflowed the mapper's queue on the frozen RTL
# ============================================================================

# Port 0 rises 23 cycles ahead of a frame start with the long frame from F2
# to F3, the case that lost a client word before the ECO (design review
# DR-37); the bench allows twelve runs, which the release's tests fill
[[extra_bench]]
top      = "fct_tb"
files    = ["rtl/fct_sync.sv", "rtl/fct_reset_sync.sv", "rtl/fct_clock_mux.sv", "rtl/fct_pll.sv", "rtl/fct_clock_reset.sv", "rtl/fct_pll_ctrl.sv", "rtl/fct_apb_regs.sv", "rtl/fct_core_config.sv", "rtl/fct_stream_pipe.sv", "rtl/fct_ts_mapper.sv", "rtl/fct_scan_lockup.sv", "rtl/fct_top.sv", "tb/fct_tb_if.sv", "tb/fct_tb_pkg.sv", "tb/fct_tb.sv"]
plusargs = ["+test=startup +phase=23 +long_frame=2"]

# ============================================================================
# Release 1.0 layout kept
# ============================================================================

[frozen]
start  = "build/fct_port/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds the spacing count's cells beside the released ones and routes only the nets it touches"
