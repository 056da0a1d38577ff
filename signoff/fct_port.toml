# ============================================================================
# fct_port.toml : sign-off configuration of the hardened partition
# ============================================================================

include = "signoff/fct_port.limits.toml"
design  = "designs/fct_port.json"

[files]
synth = "build/fct_port/results/1_synth.v"
odb   = "build/fct_port/results/6_final.odb"
gds   = "build/fct_port/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fct_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fct_port.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

# The bench drives the whole top, so the PLL black box needs its model here too
[[macro]]
name  = "fct_pll"
lef   = "views/pll/fct_pll.lef"
lib   = { slow = "views/pll/fct_pll_ss.lib", typical = "views/pll/fct_pll_tt.lib", fast = "views/pll/fct_pll_ff.lib" }
model = ["views/pll/fct_pll_model.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the project's odb script after placement"
