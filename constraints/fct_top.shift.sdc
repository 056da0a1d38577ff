# ==============================================================================
# fct_top.shift.sdc : fct_top spine, scan shift mode
# ==============================================================================

# ==============================================================================
# Clocks
# ==============================================================================

# Shift clocks every domain from test_clk through the spine's clock muxes
create_clock -name test_clk -period 10000 [get_ports test_clk]

# The PLL keeps running on the reference, but the core mux deselects its output
create_clock -name core_clk -period   941 [get_pins u_pll/clk_out]

create_clock -name ref_clk  -period  6400 [get_ports ref_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]

# Forwarded to the framer and the gearboxes; no data is timed against it
create_generated_clock -name core_clk_out -divide_by 1 -master_clock test_clk \
  -source [get_pins u_clock_reset/u_core_mux/u_mux/Y] [get_ports core_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The partition's views give each clock-to-output entry as its latest path
# over the late factor, and its earliest paths are up to 11% shorter than
# that at SS, so the views take a wider early factor. The views are written
# for this factor and fail where it would not cover a path.
set partition_views [get_lib_cells -quiet */fct_port]
if {[llength $partition_views] > 0} {
  set_timing_derate -early 0.85 -cell_delay $partition_views
}

# ==============================================================================
# Mode
# ==============================================================================

# Shift: the clock muxes select test_clk for the core, reference and APB domains
set_case_analysis 1 [get_ports scan_mode]

# The functional side of each clock mux is cut as well: OpenSTA's clock checks
# count every clock behind a mux at each register, whatever the case analysis
set clock_muxes [get_cells {u_clock_reset/u_core_mux/u_mux u_clock_reset/u_ref_mux/u_mux u_clock_reset/u_apb_mux/u_mux}]
set_disable_timing -from A1 -to Y $clock_muxes

# ==============================================================================
# Drivers, loads and limits
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_max_transition 150 [current_design]
set_max_fanout     32  [current_design]

# ==============================================================================
# Crossings
# ==============================================================================

# The divider register shifts with its chain on test_clk while the PLL still
# samples it on ref_clk. The PLL output is deselected for the whole mode, so
# only a bound is kept on that transfer.

# Divider to PLL: settles within one reference period
set_max_delay 6400 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks ref_clk]
# Divider to PLL: no hold check across the crossing
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ref_clk]

# PLL lock is asynchronous, and the PLL's Liberty view gives it no arc, so it
# starts no timing path and takes no exception. It holds the core reset
# synchronizer in reset and enters the APB domain through a synchronizer,
# and both accept it at any time.

# ==============================================================================
# Port budgets
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]

# Resets assert asynchronously and are released by the spine's reset
# synchronizers
set_input_delay {*}$outside 0 [get_ports {core_rst_n presetn}]
# Reset pins: a bound that keeps their wires short
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# Reset pins: no hold check, being asynchronous
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Scan, from the tester
set_input_delay {*}$outside -max 2000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min    0 [get_ports {scan_en scan_in[*]}]

set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[*]}]

# Functional ports keep their budgets, counted from the test clock
set lanes [get_ports {client*_data[*] client*_valid[*]}]
set_input_delay {*}$outside -max 470 $lanes
set_input_delay {*}$outside -min   0 $lanes

set framer_inputs [get_ports {frm_fs frm_pld}]
set_input_delay {*}$outside -max 380 $framer_inputs
set_input_delay {*}$outside -min   0 $framer_inputs

set framer_outputs [get_ports {frm_data[*] frm_dv[*] frm_count[*] frm_count_valid}]
set_output_delay {*}$outside -max 380 $framer_outputs
set_output_delay {*}$outside -min   0 $framer_outputs

set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$outside -max 5000 $apb_inputs
set_input_delay {*}$outside -min    0 $apb_inputs

set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$outside -max 5000 $apb_outputs
set_output_delay {*}$outside -min    0 $apb_outputs

# The forwarded clock: OpenSTA counts an output without a delay as
# unconstrained, but as a clock source the port starts no data path, so this
# sets no budget on it
set_output_delay {*}$outside 0 [get_ports core_clk_out]
