# ============================================================================
# fct_top.common.toml : modes, budgets, macros and crossings of the top
# ============================================================================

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
scheme = "reset"
from   = ["core_rst_n", "presetn"]
modes  = ["shift"]
reason = "the same resets in shift, where every domain's synchronizer runs on the test clock"

[[crossing]]
scheme = "static"
from   = ["u_pll_ctrl.fb_div", "u_pll_ctrl.ref_div"]
modes  = ["shift"]
reason = "in shift the divider register shifts on the test clock while the PLL samples it on the reference clock; the PLL's output clocks nothing while the test clock is selected, and a functional reset reloads the divider and waits for lock"

[[crossing]]
scheme = "reset"
from   = ["u_pll.lock"]
modes  = ["func"]
reason = "PLL lock holds the core domain in reset until it is asserted, through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_pll/lock"]
reason = "PLL lock is asynchronous; it gates the core reset and is read in the APB domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.core_request", "u_apb_regs.pll_request", "u_apb_regs.status_request"]
reason = "apply and status request toggles from the APB domain into the core and reference domains"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_config.apply_acknowledge", "u_core_config.status_acknowledge", "u_core_config.core_ready", "u_pll_ctrl.apply_acknowledge"]
reason = "acknowledge toggles and core ready back into the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.committed_calendar", "u_apb_regs.core_groups", "u_apb_regs.g_port_commit[*].value"]
modes  = ["func"]
reason = "committed copies and the group mask, held from the request toggle until its acknowledgement, loaded by the core on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.committed_divider"]
reason = "divider held from the request toggle until its acknowledgement, loaded by the reference domain on the synchronized toggle, every bit at once"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.status_snapshot", "u_apb_regs.status_clear"]
reason = "snapshot command and per-bit event clear, held with the status request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core_config.g_snapshot[*].value", "u_core_config.g_port[*].value", "u_core_config.applied_calendar", "u_pll_ctrl.fb_div", "u_pll_ctrl.ref_div"]
reason = "snapshot and applied copies read by the APB domain only after the acknowledgement, while they are held"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the project's odb script after placement"

[[allow]]
what   = "constant_output"
names  = ["frm_count[14]", "frm_count[15]", "frm_count[30]", "frm_count[31]", "frm_count[46]", "frm_count[47]", "frm_count[62]", "frm_count[63]"]
reason = "each port's per-frame data count fits 14 bits of its 16-bit field on the framer interface; the top two bits are zero"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[18]", "pwdata[22]", "pwdata[26]", "pwdata[30]"]
reason = "APB accesses are word aligned, and bit 2 of each calendar nibble above the port fields is reserved, so no register reads these bits"

[[allow]]
what   = "latch"
names  = ["g_lockup[*].u_lockup.scan_out", "scan_lockup_*_domain_*"]
reason = "scan lockup latches, transparent while their clock is low, behind each partition's chains (fct_scan_lockup in the RTL) and between the spine's clock domains (added by the stitch)"
