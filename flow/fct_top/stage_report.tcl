# ==============================================================================
# stage_report.tcl : timing and clock arrival summary of a stage
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Parasitics as far as the stage has them
set spef_file $::env(RESULTS_DIR)/6_final.spef
if {[string match 6_* $stage] && [file exists $spef_file]} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef_file
  }
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

set report_file $::env(REPORTS_DIR)/${stage}_summary.rpt
set stream [open $report_file w]

# ==============================================================================
# Slack
# ==============================================================================

puts $stream [format "%s setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps, TNS %.1f ps (fast)" $stage \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

set setup_failing 0
set hold_failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr setup_failing
}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  incr hold_failing
}
puts $stream "failing endpoints: $setup_failing setup, $hold_failing hold"

# ==============================================================================
# Core clock arrivals
# ==============================================================================

# Late arrivals at the slow corner, early ones at the fast
proc arrival_summary {pins property} {
  set values [lsort -real [lmap pin $pins {get_property $pin $property}]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%7.1f %7.1f %7.1f %7.1f" $mean [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}

set spine_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fct_port"} {
    lappend spine_registers $pin
  }
}
set forward_driver [get_pins -of_objects [get_nets core_clk_out] -filter "direction == output"]
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == fct_port" *] -filter "name == core_clk"]

puts $stream ""
puts $stream "core clock arrival (ps)      corner     mean     min     max  spread"
foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
  puts $stream [format "%-28s %-6s %s" "spine registers" $corner [arrival_summary $spine_registers $property]]
  puts $stream [format "%-28s %-6s %s" "partition core_clk pins" $corner [arrival_summary $partition_pins $property]]
  puts $stream [format "%-28s %-6s %s" "core_clk_out driver" $corner [arrival_summary $forward_driver $property]]
}

# ==============================================================================
# Worst paths
# ==============================================================================

close $stream
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -scenes slow >> $report_file
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -scenes fast >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
exec cat $report_file
