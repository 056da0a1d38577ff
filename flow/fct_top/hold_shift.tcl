# ==============================================================================
# eco.tcl : hold and electrical repair on fct_top, one mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set routed [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""}]

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

# A routed input is extracted once, and the file is read for each corner, so
# that the fast corner's hold is timed on its own annotation. A later round
# reads the same file; nets that the rounds add are timed without wire.
if {$routed} {
  set spef_file $::env(ECO_SPEF)
  if {![file exists $spef_file]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  }
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef_file
  }
}

# The mode's committed constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Before routing, the clock nets are estimated as the tree step does, which
# needs the clocks of the constraints above
if {!$routed} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Repair
# ==============================================================================

remove_fillers

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin $::env(SLEW_MARGIN)
# Before routing the flow's own margin holds, after it the ECO's smaller one
set hold_margin [expr {$routed ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement
if {!$routed} {
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Routing and fill
# ==============================================================================

# The last round routes the whole top again from fresh guides. The detailed
# router kept the old wires of the top's 32,000 nets beside the changed ones
# and diverged (almost 700,000 markers), so every signal wire goes first.
if {$routed && $::env(ECO_ROUTE)} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
}
global_connect

write_db $::env(ECO_OUTPUT)
