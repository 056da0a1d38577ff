# ==============================================================================
# layer_rc.tcl : resistance of the M8 and M9 mesh
# ==============================================================================

# The platform gives M8 and M9 no resistance, which stops the grid analysis of
# the final report; these are the extraction rules' values per square
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
