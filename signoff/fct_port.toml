# ============================================================================
# fct_port.toml : sign-off configuration of the hardened partition
# ============================================================================

include = ["signoff/fct_port.limits.toml", "signoff/fct_port.common.toml"]
design  = "designs/fct_port.json"

[files]
synth = "build/fct_port/results/1_2_yosys.v"
odb   = "build/fct_port/results/6_final.odb"
gds   = "build/fct_port/results/6_final.gds"
