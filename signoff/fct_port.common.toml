# ============================================================================
# fct_port.common.toml : modes, budgets, macros and scan of the partition
# ============================================================================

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
# Port budgets of the partition, derived from the top's in the specification
# ============================================================================

[[timing.port]]                 # client lanes through the top's edge strip
name     = ["lane_data", "lane_valid"]
input_ns = [0.0, 0.5]

[[timing.port]]                 # scan shift on the test clock
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name     = ["scan_in"]
modes    = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]                 # from spine registers
name     = ["odu_fs", "odu_req", "cfg_*", "core_rst_n", "scan_en", "scan_mode", "scan_in"]
input_ns = [0.0, 0.3]

[[timing.port]]                 # to spine registers
name      = ["odu_data", "odu_valid", "odu_count", "sts_*", "scan_out"]
output_ns = [0.0, 0.3]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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

[[allow]]
what   = "unread_input"
names  = ["scan_mode"]
reason = "the partition's chains shift on scan_en alone; scan_mode selects the test clock in the spine and reaches the partition only to keep one scan port list at both levels"
