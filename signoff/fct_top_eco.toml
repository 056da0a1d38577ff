# ============================================================================
# fct_top_eco.toml : sign-off of the top with the spacing ECO partition
# ============================================================================

include = ["signoff/fct_top.limits.toml", "signoff/fct_top.power.toml", "signoff/fct_top.common.toml"]
design  = "designs/fct_top_eco.json"

[files]
synth = "build/fct_top/results/1_2_yosys.v"
odb   = "build/fct_top_eco/results/6_final.odb"
gds   = "build/fct_top_eco/results/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name   = "fct_port"
lef    = "build/fct_top_eco/partition/fct_port.lef"
gds    = "build/fct_port_eco/results/6_final.gds"
report = "build/signoff/fct_port_eco/report.json"
lib    = { slow = "build/fct_top_eco/partition/fct_port_slow.lib", typical = "build/fct_top_eco/partition/fct_port_typical.lib", fast = "build/fct_top_eco/partition/fct_port_fast.lib" }

# ============================================================================
# Start-up that overflowed the mapper's queue on the frozen RTL
# ============================================================================

# Port 0 rises 23 cycles ahead of a frame start with the long frame from F2
# to F3, the case that lost a client word before the ECO (design review
# DR-37); the bench allows twelve runs, which the release's tests fill
[[extra_bench]]
top      = "fct_tb"
files    = ["tb/fct_tb_if.sv", "tb/fct_tb_pkg.sv", "tb/fct_tb.sv"]
plusargs = ["+test=startup +phase=23 +long_frame=2"]

# ============================================================================
# Release 1.0 layout kept
# ============================================================================

# The start is the release's DEF, since sign-off refuses a start database
# identical to the final one, which the copied top is
[frozen]
start  = "build/fct_top/results/6_final.def"
keep   = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the spine's cells, wires and fill stay as released; only the partition's GDS merged into the top's changes"
