# ============================================================================
# view_compare.tcl : one side of the view against flat timing
# ============================================================================

proc fail {message} {
    puts "COMPARE-ERROR: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what is missing or empty: '$path'"
    }
    return $path
}

# ============================================================================
# Settings
# ============================================================================

set project [file dirname [file dirname [file normalize [info script]]]]
set side    [setting COMPARE_SIDE]
set level   [setting COMPARE_LEVEL]
set corner  [setting COMPARE_CORNER]
set arcs    [require [setting COMPARE_ARCS] "arc list"]
set context [setting COMPARE_CONTEXT]
set result  [setting COMPARE_OUT]

if {$side ni {flat view}} {
    fail "COMPARE_SIDE must be flat or view, not '$side'"
}
if {$level ni {fct_port fct_top}} {
    fail "COMPARE_LEVEL must be fct_port or fct_top, not '$level'"
}
if {$corner ni {SS TT FF}} {
    fail "COMPARE_CORNER must be SS, TT or FF, not '$corner'"
}

# ============================================================================
# Design of the flat side: netlists, extraction and the view's own SDC
# ============================================================================

if {$side eq "flat"} {
    set sdc [require [setting COMPARE_SDC] "view SDC"]
    if {$level eq "fct_top"} {
        set ::env(FLAT_MODE)   func
        set ::env(FLAT_CORNER) $corner
        set ::env(FLAT_SDC)    $sdc
        source [file join $project scripts flat_load.tcl]
    } else {
        source [file join $project scripts sta_libraries.tcl]
        foreach library [sta_libraries $project $corner] {
            read_liberty [require $library "Liberty"]
        }
        read_verilog [require [setting COMPARE_PORT_NETLIST] "partition netlist"]
        if {![link_design fct_port]} {
            fail "fct_port does not link"
        }
        read_spef [require [setting COMPARE_PORT_SPEF] "partition SPEF"]
        set ::clock_tree_built 1
        if {[catch {read_sdc $sdc} message]} {
            fail "cannot read $sdc: $message"
        }
        set_propagated_clock [all_clocks]
    }

    # The clock context that the view was written in and that the view side
    # repeats: every clock on a port, with its period and waveform
    set channel [open $context w]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_ports -quiet [get_full_name $source]] ne ""} {
                set edges {}
                foreach edge [$clock waveform] {
                    lappend edges [format %.3f [expr {$edge * 1e12}]]
                }
                puts $channel "clock [get_name $clock] [get_full_name $source] [format %.3f [get_property $clock period]] $edges"
            }
        }
    }
    close $channel
}

# ============================================================================
# Design of the view side: the view's cell alone behind a wrapper
# ============================================================================

if {$side eq "view"} {
    source [file join $project scripts sta_libraries.tcl]
    foreach library [sta_libraries $project $corner] {
        read_liberty [require $library "Liberty"]
    }
    read_liberty [require [setting COMPARE_VIEW_LIB] "view Liberty"]
    read_verilog [require [setting COMPARE_WRAPPER] "wrapper netlist"]
    if {![link_design ${level}_context]} {
        fail "${level}_context does not link"
    }

    set clocks 0
    set stream [open [require $context "clock context"]]
    foreach line [split [read $stream] "\n"] {
        if {[llength $line] == 0} continue
        lassign $line kind name port period rise fall
        if {$kind ne "clock"} {
            fail "unreadable clock context line: $line"
        }
        create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $port]
        incr clocks
    }
    close $stream
    if {$clocks == 0} {
        fail "no clock on a port in $context"
    }
    set_propagated_clock [all_clocks]
    set_load [setting COMPARE_LOAD] [all_outputs]

    # The inputs have no driving cell here, because each arc already holds
    # the delay of the view's driving cell into the block's own input net.
    # The view's delay arcs take the derates that it was written for, as at
    # the level that reads it; no check is derated.
    lassign [setting COMPARE_VIEW_DERATES] early late
    set view_cell [get_lib_cells */$level]
    set_timing_derate -early $early -cell_delay $view_cell
    set_timing_derate -late $late -cell_delay $view_cell
}

# ============================================================================
# Port delays of the comparison
# ============================================================================

# Every arc pin starts or ends at its clock's edge, with no source latency and
# no uncertainty, as the view was written, so that each slack gives the arc
set_clock_latency -source 0 [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
unset_input_delay [all_inputs -no_clocks]
unset_output_delay [all_outputs]

proc clock_of_port {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} {
                return $clock
            }
        }
    }
    fail "no clock on port $port"
}

set entries {}
set stream [open $arcs]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 0} continue
    lassign $line direction pin clock_pin
    set port [get_ports -quiet $pin]
    if {$port eq ""} {
        fail "no port $pin for its arc"
    }
    set clock [clock_of_port $clock_pin]
    if {$direction ni {input output}} {
        fail "unreadable arc line: $line"
    }

    # The first delay of a port replaces the SDC's, a second clock's adds
    set add [expr {[info exists delay_set($pin)] ? "-add_delay" : ""}]
    set_${direction}_delay 0 -clock $clock {*}$add $port
    set delay_set($pin) 1
    lappend entries [list $direction $pin $clock_pin [get_name $clock]]
}
close $stream

# ============================================================================
# Worst slack of each arc pin
# ============================================================================

# One line for each pin and check: the slack in ps and the capture edge's time,
# a period for setup and zero for hold, from which the arc's figure follows
set channel [open $result w]
foreach entry $entries {
    lassign $entry direction pin clock_pin clock
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach check {max min} {
        set worst ""
        foreach path_end [find_timing_paths $option [get_ports $pin] -path_delay $check \
                              -group_path_count 1 -endpoint_path_count 1] {
            # A path under a maximum delay of its own (the reset ports) has
            # no arc of its kind in a view, and is not compared
            if {[$path_end is_path_delay] || [get_name [$path_end target_clk]] ne $clock} {
                continue
            }
            set slack [$path_end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set edge [expr {$check eq "max" ? [get_property [$path_end target_clk] period] * 1e-12 : 0.0}]
                set worst [list $slack $edge]
            }
        }
        if {$worst eq ""} {
            puts $channel "ARC $direction $pin $clock_pin $check none"
        } else {
            lassign $worst slack edge
            puts $channel [format "ARC %s %s %s %s %.3f %.3f" $direction $pin $clock_pin $check \
                               [expr {$slack * 1e12}] [expr {$edge * 1e12}]]
        }
    }
}
close $channel
puts "$side $level $corner: [llength $entries] arc pins written to $result"
