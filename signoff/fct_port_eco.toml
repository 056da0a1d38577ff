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
# Release 1.0 layout kept
# ============================================================================

[frozen]
start  = "build/fct_port/results/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the ECO adds the spacing count's cells beside the released ones and routes only the nets it touches"
