# ============================================================================
# flat_timing.tcl : flat timing of the spine and its four partitions
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

# Slack in ns. A slack of 1e30 means that no path was timed.
proc ns {seconds what} {
    if {abs($seconds) > 1e20} {
        fail "no path is timed for $what"
    }
    return [format %.3f [expr {$seconds * 1e9}]]
}

# ============================================================================
# Output
# ============================================================================

set out_dir [setting FLAT_OUT]
set report  [file join $out_dir paths.rpt]
set result  [file join $out_dir result.txt]
file mkdir $out_dir
file delete -force $report $result

# ============================================================================
# Whole design
# ============================================================================

set setup_wns [ns [sta::worst_slack_cmd max] "setup, $label"]
set setup_tns [ns [sta::total_negative_slack_cmd max] "setup, $label"]
set hold_wns  [ns [sta::worst_slack_cmd min] "hold, $label"]
set hold_tns  [ns [sta::total_negative_slack_cmd min] "hold, $label"]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations  [sta::endpoint_violation_count min]

set fields {slew capacitance input_pin fanout}

puts "Writing $report"
report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields $fields -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report

# ============================================================================
# Paths across a partition boundary
# ============================================================================

proc worst_through {pins side} {
    set worst 1e30
    foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set worst [expr {min($worst, [$path_end slack])}]
    }
    return $worst
}

set lines {}
set boundary_inputs  {}
set boundary_outputs {}
foreach instance $instances {
    set inputs  [get_pins -filter "direction == input" $instance/*]
    set outputs [get_pins -filter "direction == output" $instance/*]
    lappend boundary_inputs  {*}$inputs
    lappend boundary_outputs {*}$outputs
    foreach {direction pins} [list into $inputs from $outputs] {
        set setup [ns [worst_through $pins max] "setup $direction $instance, $label"]
        set hold  [ns [worst_through $pins min] "hold $direction $instance, $label"]
        lappend lines "CROSS $label $instance $direction $setup $hold"
    }
}

foreach {direction pins} [list into $boundary_inputs from $boundary_outputs] {
    foreach side {max min} {
        puts "Worst $side path $direction a partition"
        report_checks -through $pins -path_delay $side -format full_clock_expanded -fields $fields -digits 1 >> $report
        report_checks -through $pins -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end >> $report
    }
}

# ============================================================================
# Result
# ============================================================================

set channel [open $result w]
puts $channel "FLAT $label $setup_wns $setup_tns $hold_wns $hold_tns"
puts $channel "VIOLATING $label $setup_violations $hold_violations"
foreach line $lines {
    puts $channel $line
}
if {$parasitics eq "none"} {
    puts $channel "NOTE $label no parasitics"
}
if {$clocks eq "ideal"} {
    puts $channel "NOTE $label ideal clocks"
}
close $channel

puts "FLAT $label setup WNS $setup_wns ns, TNS $setup_tns ns, $setup_violations endpoints; hold WNS $hold_wns ns, TNS $hold_tns ns, $hold_violations endpoints"
