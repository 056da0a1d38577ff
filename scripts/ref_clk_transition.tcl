# ============================================================================
# ref_clk_transition.tcl : reference clock transition at the PLL pin
# ============================================================================
#
# The routed top at SS, in the functional mode, with its extraction; the
# partitions link by their slow Liberty view, since the reference clock never
# enters them. Prints one TARGET line for each edge of the transition at
# u_pll/ref_clk, against the hand-off sheet's 25 ps (Targets).
#
# Settings (environment):
#   RCT_NETLIST   top netlist (6_final.v)
#   RCT_SPEF      its SS extraction
#   RCT_PORT_LIB  the partition's slow Liberty view
#   RCT_LIMIT_PS  limit in ps (default 25)
#
# Exit 0 when both edges meet the limit, 1 when one misses it, 2 when the
# check cannot run (a missing file, a failed link, no annotation on the net).
# ============================================================================

proc cannot_run {message} {
    puts "ref_clk_transition: cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        cannot_run "$name is not set"
    }
    return $default
}

proc require {path what} {
    if {$path eq "" || ![file isfile $path]} {
        cannot_run "$what is missing: '$path'"
    }
    return $path
}

set project  [file dirname [file dirname [file normalize [info script]]]]
set netlist  [require [setting RCT_NETLIST] "top netlist"]
set spef     [require [setting RCT_SPEF] "top SS extraction"]
set port_lib [require [setting RCT_PORT_LIB] "partition Liberty view"]
set limit    [setting RCT_LIMIT_PS 25]
set sdc      [require $project/constraints/fct_top.func.sdc "functional SDC"]
set pin_name u_pll/ref_clk

if {![string is double -strict $limit] || $limit <= 0} {
    cannot_run "RCT_LIMIT_PS must be a positive number of ps, not '$limit'"
}

# ============================================================================
# Design
# ============================================================================

source [file join $project scripts sta_libraries.tcl]
foreach library [concat [sta_libraries $project SS] [list $port_lib]] {
    if {[catch {read_liberty [require $library "Liberty"]} message]} {
        cannot_run "cannot read $library: $message"
    }
}
if {[catch {read_verilog $netlist} message]} {
    cannot_run "cannot read $netlist: $message"
}
if {[catch {link_design -no_black_boxes fct_top} linked] || !$linked} {
    cannot_run "fct_top does not link"
}
if {[catch {read_spef $spef} message]} {
    cannot_run "cannot read $spef: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    cannot_run "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

set pin [get_pins -quiet $pin_name]
if {$pin eq ""} {
    cannot_run "no pin $pin_name in the netlist"
}

# The net into the PLL must carry the extraction's wire: its driver must not
# be among the unannotated ones
set net    [get_nets -of_objects $pin]
set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
if {$driver eq ""} {
    set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
}
if {$driver eq ""} {
    cannot_run "the net at $pin_name has no driver"
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation "\n"] {
    if {[string trim $line] eq [get_full_name $driver]} {
        cannot_run "the net at $pin_name ([get_full_name $net]) has no parasitics"
    }
}

# ============================================================================
# Result
# ============================================================================

puts "Driver of $pin_name: [get_full_name $driver] ([get_full_name $net])"
report_net -digits 2 [get_full_name $net]

set status 0
foreach {edge property} {rise slew_max_rise fall slew_max_fall} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || $value <= 0} {
        cannot_run "no $edge transition at $pin_name: '$value'"
    }
    set passed [expr {$value <= $limit}]
    puts [format "TARGET ref_clk_transition_%s_ps %.1f <=%s %s" $edge $value $limit [expr {$passed ? "PASS" : "FAIL"}]]
    if {!$passed} {
        set status 1
    }
}
exit $status
