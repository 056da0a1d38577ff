# ==============================================================================
# connect_supplies.tcl : supply pins of cells added during placement
# ==============================================================================

# Buffers from timing repair and detailed placement join no supply net until
# the connection rules stored with the grid are applied again
global_connect
