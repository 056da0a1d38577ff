# ==============================================================================
# scan_enable.tcl : scan enable held out of timing-driven placement
# ==============================================================================

# With every scan flop on it, the placer's trial buffering of this net stops
# with RSZ-2008 (wire step options empty). The net is left untouched until
# the cells are placed, and the repair after placement buffers it.
set_dont_touch [get_nets scan_en]
