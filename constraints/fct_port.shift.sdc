# ==============================================================================
# fct_port.shift.sdc : fct_port partition, scan shift mode
# ==============================================================================
# In shift the spine's clock mux puts the 10 ns test clock on core_clk. Port
# budgets count from the mean clock arrival at the registers, in ps at SS.
#
#   scan_in     launched by the lockup latch at the boundary, which opens on
#               the falling edge (5000 ps), plus up to 1000 ps of latch and
#               spine wire: 6000 ps, leaving 3970 ps inside.
#   scan_out    up to 1000 ps of spine wire into the next lockup latch, which
#               captures on the rising edge: 4000 ps leaves ample margin.
#   scan_en     one spine register fans out to all four partitions through a
#               buffer tree in the spine: 2000 ps.
#   other ports the functional budgets, since the spine's wire delays do not
#               change with the clock.

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# Shift selects the test clock in the spine for as long as the mode lasts
set_case_analysis 1 [get_ports scan_mode]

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

# Scan
set_input_delay {*}$outside -max 2000 [get_ports scan_en]
set_input_delay {*}$outside -min    0 [get_ports scan_en]

set_input_delay {*}$outside -max 6000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min    0 [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# Client lanes
set lanes [get_ports {lane_data[*] lane_valid[*]}]
set_input_delay {*}$outside -max 500 $lanes
set_input_delay {*}$outside -min   0 $lanes

# Spine registers
set spine_inputs [get_ports {core_rst_n odu_fs odu_req cfg_*}]
set_input_delay {*}$outside -max 300 $spine_inputs
set_input_delay {*}$outside -min   0 $spine_inputs

set spine_outputs [get_ports {odu_data[*] odu_valid odu_count[*] sts_*}]
set_output_delay {*}$outside -max 300 $spine_outputs
set_output_delay {*}$outside -min   0 $spine_outputs
