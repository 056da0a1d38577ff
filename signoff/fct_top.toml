# ============================================================================
# fct_top.toml : sign-off configuration of the spine and four partitions
# ============================================================================

include = ["signoff/fct_top.limits.toml", "signoff/fct_top.power.toml", "signoff/fct_top.common.toml"]
design  = "designs/fct_top.json"

[files]
synth = "build/fct_top/results/1_2_yosys.v"
odb   = "build/fct_top/results/6_final.odb"
gds   = "build/fct_top/results/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "fct_port"
lef  = "build/fct_top/partition/fct_port.lef"
gds  = "build/fct_port/results/6_final.gds"
lib  = { slow = "build/fct_top/partition/fct_port_slow.lib", typical = "build/fct_top/partition/fct_port_typical.lib", fast = "build/fct_top/partition/fct_port_fast.lib" }
