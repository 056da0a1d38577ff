# ==============================================================================
# scan_mode.tcl : scan mode net opened to the repair after placement
# ==============================================================================

# scan_mode is held by case analysis in both modes, and the repair leaves a
# constant net as it is. Its wire still spans the spine to every partition and
# clock mux, so the repair sees it as a signal in this session alone.
unset_case_analysis [get_ports scan_mode]
