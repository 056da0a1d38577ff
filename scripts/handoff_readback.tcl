# ============================================================================
# handoff_readback.tcl : hand-off views timed without the project's Tcl
# ============================================================================

source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set level    [setting HANDOFF_LEVEL]
set mode     [setting HANDOFF_MODE]
set views    [setting HANDOFF_DIR]
set expected [require [setting HANDOFF_FIGURES]]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ============================================================================
# Libraries
# ============================================================================

# The kit's cells first, so that the session's units are their ps and fF
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]

dict for {corner name} $corners {
    foreach flavour {LVT RVT SLVT} {
        foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
            lassign [split $group _] family stamp
            read_liberty -corner $corner [require $library_dir/asap7sc7p5t_${family}_${flavour}_${name}_nldm_$stamp]
        }
    }
    read_liberty -corner $corner [require $library_dir/fakeregfile_128x64.lib]
    read_liberty -corner $corner [require $library_dir/fakeregfile_64x64.lib]
    if {$level eq "fct_top"} {
        read_liberty -corner $corner [require $views/fct_pll_[string tolower $name].lib]
        read_liberty -corner $corner [require $views/fct_port_$corner.lib]
    }
}

# ============================================================================
# Netlist, parasitics and constraints from the hand-off folder
# ============================================================================

read_verilog [require $views/$level.v]
if {![link_design -no_black_boxes $level]} {
    fail "$views/$level.v does not link"
}

dict for {corner name} $corners {
    read_spef -corner $corner [require $views/${level}_$corner.spef]
}

# A driver without load (a clock tree's dummy load, an unused input) has no
# wire in the extraction, so only loaded drivers must be annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation report for $level: $annotation"
}
set loaded {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not in $level"
    }
    set loads [concat [get_pins -quiet -filter "direction == input" -of_objects $net] \
                      [get_ports -quiet -filter "direction == output" -of_objects $net]]
    if {[llength $loads] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded drivers of $level have no parasitics, first [lindex $loaded 0]"
}
puts "$level: every loaded driver annotated, $unannotated drivers without load"

# The resolved file must stand without the sign-off installation's helpers
set sdc [require $views/$level.$mode.sdc]
set stream [open $sdc]
set text [read $stream]
close $stream
if {[regexp -line {^[ \t]*(source|proc)[ \t].*|.*(at_mean_arrival|mean_clock_arrival).*} $text line]} {
    fail "$sdc is not resolved: $line"
}
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}

# ============================================================================
# Figures against those of the resolving session
# ============================================================================

set figures {}
dict for {corner name} $corners {
    foreach side {max min} {
        dict set figures "slack $corner $side" [format %.3f [sta::worst_slack -corner $corner -$side]]
    }
}
foreach port [get_ports *] {
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        if {$slack eq "INF" || $slack > 1e20} {
            continue
        }
        dict set figures "port [get_full_name $port] $side" [format %.3f $slack]
    }
}

set stream [open $expected]
set lines [split [string trim [read $stream]] "\n"]
close $stream

set compared 0
set differing 0
foreach line $lines {
    if {![regexp {^(slack \S+ \S+|port \S+ \S+) (-?[0-9.]+)$} $line -> key value]} {
        fail "unreadable line in $expected: $line"
    }
    if {![dict exists $figures $key]} {
        puts "HANDOFF-DIFF: $key is $value when resolved and unconstrained when read back"
        incr differing
    } elseif {abs([dict get $figures $key] - $value) > 0.01} {
        puts "HANDOFF-DIFF: $key is $value when resolved and [dict get $figures $key] when read back"
        incr differing
    }
    dict unset figures $key
    incr compared
}
dict for {key value} $figures {
    puts "HANDOFF-DIFF: $key is unconstrained when resolved and $value when read back"
    incr differing
}

if {$compared == 0 || $differing > 0} {
    fail "$level $mode: $differing of $compared figures differ after reading back $sdc"
}
puts "$level $mode: $compared figures agree after reading back $sdc"
