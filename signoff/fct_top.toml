# ============================================================================
# fct_top.toml : sign-off configuration of the spine and four partitions
# ============================================================================

include = "signoff/fct_top.limits.toml"
design  = "designs/fct_top.json"

[files]
synth = "build/fct_top/results/1_synth.v"
odb   = "build/fct_top/results/6_final.odb"
gds   = "build/fct_top/results/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fct_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fct_top.shift.sdc"]

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================

[[timing.port]]                 # scan ports held in functional mode
name      = ["scan_en", "scan_in"]
modes     = ["func"]
input_ns  = [0.0, 0.3]

[[timing.port]]
name      = ["scan_out"]
modes     = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]                 # shift at 10 ns on the test clock
name      = ["scan_en", "scan_in"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]                 # functional budgets kept while shifting
name      = ["client*"]
modes     = ["shift"]
input_ns  = [0.0, 0.470]

[[timing.port]]
name      = ["frm_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fct_port"
lef  = "build/fct_top/partition/fct_port.lef"
gds  = "build/fct_port/results/6_final.gds"
lib  = { slow = "build/fct_top/partition/fct_port_slow.lib", typical = "build/fct_top/partition/fct_port_typical.lib", fast = "build/fct_top/partition/fct_port_fast.lib" }

[[macro]]
name  = "fct_pll"
lef   = "views/pll/fct_pll.lef"
lib   = { slow = "views/pll/fct_pll_ss.lib", typical = "views/pll/fct_pll_tt.lib", fast = "views/pll/fct_pll_ff.lib" }
model = ["views/pll/fct_pll_model.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["views/sram/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["views/sram/fakeregfile_64x64.v"]

# ============================================================================
# Clock-domain crossings and asynchronous inputs
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["func"]
reason = "outside resets, asserted asynchronously and released through the spine's reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll/lock"]
reason = "PLL lock is asynchronous; it gates the core reset and is read in the APB domain"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the project's odb script after placement"
