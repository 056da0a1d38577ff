# ==============================================================================
# fct_port.func.sdc : fct_port partition, functional mode
# ==============================================================================
# Port budgets count from the mean clock arrival at the registers, in ps at SS
# with the 5% late derate, and are the same for all four instances.
#
#   client lanes   the top's 470 ps at its pins, plus one buffer in the 5 um
#                  edge strip (31 ps, BUFx4 LVT), rounded to 500 ps. The lane
#                  registers sit at the pins, so 411 ps of the period is left.
#   spine inputs   a spine register 250 um away: 109 ps clock-to-output into
#                  the first wire segment and 152 ps of BUFx6f-repeated wire
#                  (flow wire estimate, LVT), 274 ps derated, rounded to 300 ps.
#   spine outputs  the same 250 um of repeated wire, 23 ps of setup and the
#                  extra 50 ps that the wire load adds to the launching
#                  register, 236 ps derated, rounded to 300 ps.
#
# Both spine budgets leave 611 ps (65% of the period) inside the partition. The
# minimum delays give no credit for the spine's wire, so the partition holds
# its own boundary.

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, which is used at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ==============================================================================
# Mode
# ==============================================================================

# Functional operation holds both scan controls low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ==============================================================================
# Drivers, loads and limits
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_max_transition 150 [current_design]
set_max_fanout     32  [current_design]

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Client lanes
set lanes [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$outside -max 500 $lanes
set_input_delay {*}$outside -min   0 $lanes

# Spine registers
set spine_inputs [get_ports {core_rst_n odu_fs odu_req cfg_* scan_in[*]}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min   0 $spine_inputs

set spine_outputs [get_ports {odu_data[*] odu_valid odu_count[*] sts_* scan_out[*]}]
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min   0 $spine_outputs
