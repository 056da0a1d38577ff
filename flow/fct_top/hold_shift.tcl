# ==============================================================================
# hold_shift.tcl : shift-mode hold repair on fct_top before routing
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# ==============================================================================
# Constraints and parasitics
# ==============================================================================

# The mode's committed constraints, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The clock nets are estimated as the tree step does, which needs the clocks
# of the constraints above
set_wire_rc -clock -layer M5
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Repair
# ==============================================================================

remove_fillers

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

global_connect

write_db $::env(ECO_OUTPUT)
