# ============================================================================
# handoff_sdc.tcl : one mode's SDC written out resolved
# ============================================================================

source [file join [file dirname [file normalize [info script]]] handoff_common.tcl]

set project [file dirname [file dirname [file normalize [info script]]]]
set level   [setting HANDOFF_LEVEL]
set odb     [require [setting HANDOFF_ODB]]
set sdc     [require [setting HANDOFF_SDC]]
set output  [setting HANDOFF_OUTPUT]
set figures [setting HANDOFF_FIGURES]

# ============================================================================
# Corners
# ============================================================================

# All three corners in one session, so that each port budget counts from the
# register nearest the mean clock arrival at every corner
set corners {slow SS typical TT fast FF}
define_corners {*}[dict keys $corners]

source [file join $project scripts sta_libraries.tcl]
dict for {corner name} $corners {
    foreach library [sta_libraries $project $name] {
        read_liberty -corner $corner [require $library]
    }
    if {$level eq "fct_top"} {
        read_liberty -corner $corner [require [setting HANDOFF_PORT_LIB_DIR]/fct_port_$corner.lib]
    }
}

# ============================================================================
# Design and parasitics
# ============================================================================

read_db $odb
if {[[ord::get_db_block] getName] ne $level} {
    fail "$odb holds [[ord::get_db_block] getName], not $level"
}

dict for {corner name} $corners {
    read_spef -corner $corner [require [setting HANDOFF_SPEF_$name]]
}

# ============================================================================
# Constraints
# ============================================================================

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
if {![array exists ::clock_arrival::chosen]} {
    fail "$sdc chose no reference register"
}

# write_sdc gives values in the session's units (the kit's ps and fF) without
# naming them, so the unit line is added to avoid a reader taking them as ns
write_sdc -no_timestamp -digits 3 $output
set stream [open $output]
set text [read $stream]
close $stream
set header "current_design $level\n"
if {[string first $header $text] < 0} {
    fail "no current_design line in $output"
}
set stream [open $output w]
puts -nonewline $stream [string map [list $header "${header}set_units -time ps -capacitance fF\n"] $text]
close $stream

# ============================================================================
# Figures for the read-back
# ============================================================================

set stream [open $figures w]

dict for {corner name} $corners {
    foreach side {max min} {
        puts $stream [format "slack %s %s %.3f" $corner $side [sta::worst_slack -corner $corner -$side]]
    }
}

set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
    foreach side {max min} {
        set slack [get_property [dict get $ports $name] slack_$side]
        if {$slack eq "INF" || $slack > 1e20} {
            continue
        }
        puts $stream [format "port %s %s %.3f" $name $side $slack]
    }
}
close $stream

# Offset of each reference register from its clock's mean arrival
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    set arrivals [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
    dict for {corner name} $corners {
        set mean [mean_clock_arrival $clock $corner]
        set arrival [sta::time_sta_ui [dict get $arrivals $clock $corner]]
        puts [format "%s %s: reference %s at %.1f ps, mean %.1f ps" $clock $corner $pin $arrival $mean]
    }
}

puts "$level [file tail $sdc] resolved into $output"
