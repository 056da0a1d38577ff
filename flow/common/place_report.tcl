# ==============================================================================
# place_report.tcl : placed timing at SS and the worst paths
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/3_place_paths.rpt
set path_count 40

# ==============================================================================
# Summary
# ==============================================================================

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns  [sta::worst_slack_cmd min]
puts [format "placed setup WNS %.1f ps, TNS %.1f ps (slow); hold WNS %.1f ps before repair" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]

# ==============================================================================
# Worst paths
# ==============================================================================

# Logic depth counts the cells between the launching and capturing registers,
# with buffers and inverters counted apart
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    lappend cells [list [get_full_name $inst] [[$inst cell] name]]
  }
  return [lrange $cells 1 end]
}

proc unit_of {pin} {
  set levels [lrange [split [get_full_name $pin] /] 0 end-2]
  return [expr {[llength $levels] > 0 ? [join [lrange $levels 0 1] /] : "(port)"}]
}

set stream [open $report_file w]
puts $stream [format "%-9s %-6s %-8s %-28s %-28s %s" slack_ps depth buffers start_unit end_unit "start -> end"]
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -scenes slow]
foreach path_end $paths {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set cells [path_cells $path_end]
  set buffers 0
  foreach cell $cells {
    if {[regexp {^(BUF|INV|HB)} [lindex $cell 1]]} {
      incr buffers
    }
  }
  puts $stream [format "%-9.1f %-6d %-8d %-28s %-28s %s -> %s" \
    [get_property $path_end slack] [expr {[llength $cells] - $buffers}] $buffers \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
puts $stream ""
close $stream

report_checks -path_delay max -group_path_count 3 -scenes slow -fields {fanout capacitance slew} \
  -digits 1 >> $report_file
puts "worst paths in $report_file"
