# ==============================================================================
# fastroute.tcl : fct_port routing layers and capacity
# ==============================================================================

set_routing_layers -signal M2-M6 -clock M4-M6

# M2 and M3 carry the cells' pin access
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.30
