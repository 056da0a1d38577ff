# ============================================================================
# clock_report.tcl : clock arrival at the port registers of both levels
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set out_dir [setting FLAT_OUT]
set result  [file join $out_dir result.txt]
set listing [file join $out_dir registers.txt]
file mkdir $out_dir
file delete -force $result $listing

# Shift clocks every domain from the test clock through the spine's muxes
set clock_name [dict get {func core_clk shift test_clk} $mode]
set clock [sta::find_clock $clock_name]
if {$clock eq "NULL"} {
    fail "the $mode SDC has no clock $clock_name"
}

# Clock network, constants and arrivals for everything below
sta::worst_slack_cmd max

proc instance_of {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 end-[string length /[get_property $pin lib_pin_name]]]
}

proc owner {register} {
    foreach instance $::instances {
        if {[string match $instance/* $register]} {
            return $instance
        }
    }
    return spine
}

# ============================================================================
# Registers
# ============================================================================

# Register files are macros with clock pins of their own, so they are left out
set memory_cells {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
        lappend memory_cells [get_name $cell]
    }
}

set clock_pin_of  [dict create]
set launching_pin [dict create]
foreach pin [all_registers -clock_pins] {
    set register [instance_of $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $memory_cells} {
        continue
    }
    dict set clock_pin_of $register $pin
    dict set launching_pin [get_full_name $pin] $register
}

set capturing_pin [dict create]
foreach pin [all_registers -data_pins] {
    set register [instance_of $pin]
    if {[dict exists $clock_pin_of $register]} {
        dict set capturing_pin [get_full_name $pin] $register
    }
}
puts "Registers: [dict size $clock_pin_of], memories left out: $memory_cells"

# ============================================================================
# Port registers
# ============================================================================

# A port register is reached from a port, or reaches one, through
# combinational logic only. The fanout and fanin searches stop at register and
# latch pins and at constants, so the scan enable, held low in the functional
# mode, adds none.
set groups [dict create]

proc add_registers {group pins lookup} {
    upvar #0 $lookup register_of
    foreach pin $pins {
        set name [get_full_name $pin]
        if {![dict exists $register_of $name]} {
            continue
        }
        set register [dict get $register_of $name]
        if {[owner $register] eq $group} {
            dict set ::groups $group $register 1
        }
    }
}

# Inside a partition the port net carries the port's own name
proc inside_net {boundary instance} {
    set port [string range [get_full_name $boundary] [string length $instance/] end]
    set net [get_nets -quiet $instance/$port]
    if {$net eq ""} {
        fail "no net inside $instance for its port $port"
    }
    return $net
}

foreach instance $instances {
    foreach boundary [get_pins -filter "direction == input" $instance/*] {
        set loads [get_pins -quiet -filter "direction == input" -of_objects [inside_net $boundary $instance]]
        if {$loads eq "" || [sta::is_clock [lindex $loads 0]]} {
            continue
        }
        add_registers $instance [get_fanout -from $loads -flat -endpoints_only] capturing_pin
        add_registers spine [get_fanin -to $loads -flat -startpoints_only] launching_pin
    }

    foreach boundary [get_pins -filter "direction == output" $instance/*] {
        set drivers [get_pins -quiet -filter "direction == output" -of_objects [inside_net $boundary $instance]]
        if {$drivers eq ""} {
            continue
        }
        add_registers $instance [get_fanin -to $drivers -flat -startpoints_only] launching_pin
        add_registers spine [get_fanout -from $drivers -flat -endpoints_only] capturing_pin
    }
}

# The top's own ports, clock sources aside
set sources {}
foreach each [all_clocks] {
    foreach source [get_property $each sources] {
        lappend sources [get_full_name $source]
    }
}
set top_inputs  [lmap port [all_inputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
set top_outputs [lmap port [all_outputs] {expr {[get_full_name $port] in $sources ? [continue] : $port}}]
add_registers spine [get_fanout -from $top_inputs -flat -endpoints_only] capturing_pin
add_registers spine [get_fanin -to $top_outputs -flat -startpoints_only] launching_pin

# ============================================================================
# Clock arrival
# ============================================================================

# The edge that the register acts on, from its clock-to-output arc
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
    }
    $edges finish
    return $active
}

# Latency in seconds of the active edge from each clock that reaches the pin,
# the earliest (side min) or the latest (side max); a pin that launches
# nothing, such as a port, needs its edge
proc latencies {pin side {edge ""}} {
    set vertex [lindex [$pin vertices] 0]
    if {$edge eq ""} {
        set edge [active_edge $vertex]
    }
    if {$edge eq ""} {
        fail "[get_full_name $pin] drives no clock-to-output arc"
    }
    set found [dict create]
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        # Paths that only find a generated clock's source latency
        if {[string match "* (genclk) *" [$path tag]]} {
            continue
        }
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]} {
            fail "cannot read the clock of path tag '[$path tag]' at [get_full_name $pin]"
        }
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $name] time $source_edge]}]
        if {[dict exists $found $name]} {
            set time [tcl::mathfunc::$side $time [dict get $found $name]]
        }
        dict set found $name $time
    }
    $paths finish
    return $found
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Each register counts at the midpoint of its early and late latency, which is
# how the port budgets take the mean arrival
set lines          {}
set register_lines {}
set means          [dict create]
foreach group [concat $instances spine] {
    if {![dict exists $groups $group]} {
        fail "no port registers found in $group"
    }
    set arrivals {}
    set others 0
    foreach register [lsort [dict keys [dict get $groups $group]]] {
        set pin [dict get $clock_pin_of $register]
        set early [latencies $pin min]
        set late  [latencies $pin max]
        if {[dict size $early] == 0 || [dict size $late] == 0} {
            fail "no clock arrives at [get_full_name $pin]"
        }
        if {![dict exists $early $clock_name] || ![dict exists $late $clock_name]} {
            incr others
            continue
        }
        set early [dict get $early $clock_name]
        set late  [dict get $late $clock_name]
        set arrival [expr {($early + $late) / 2}]
        lappend arrivals $arrival
        lappend register_lines "$group [ps $early] [ps $late] [ps $arrival] $register"
    }
    if {[llength $arrivals] == 0} {
        fail "no port register of $group is clocked by $clock_name"
    }

    set minimum [tcl::mathfunc::min {*}$arrivals]
    set maximum [tcl::mathfunc::max {*}$arrivals]
    set mean    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set means $group $mean
    lappend lines [format "CLOCK %s %s %d %s %s %s %s" $label $group [llength $arrivals] \
        [ps $minimum] [ps $maximum] [ps $mean] [ps [expr {$maximum - $minimum}]]]
    lappend lines "OTHER $label $group $others"
    puts "$group: [llength $arrivals] port registers on $clock_name, $others on other clocks"
}

foreach instance $instances {
    set offset [expr {[dict get $means $instance] - [dict get $means spine]}]
    lappend lines "OFFSET $label $instance [ps $offset]"
}

# The forwarded clock at the driver of its pin, rising edge, early and late.
# The port itself carries the generated clock, whose latency OpenSTA takes at
# its -source pin, so the mode's own clock is read at the driver instead.
set forward_net [get_nets -quiet core_clk_out]
if {$forward_net eq ""} {
    fail "no net core_clk_out at the top"
}
set forward_pin [get_pins -quiet -filter "direction == output" -of_objects $forward_net]
if {[llength $forward_pin] != 1} {
    fail "core_clk_out has no single driver"
}
set forward_early [latencies $forward_pin min rise]
set forward_late  [latencies $forward_pin max rise]
if {![dict exists $forward_early $clock_name] || ![dict exists $forward_late $clock_name]} {
    fail "$clock_name does not reach [get_full_name $forward_pin] (found: [dict keys $forward_late])"
}
lappend lines [format "FORWARD %s %s %s %s" $label [get_full_name $forward_pin] \
    [ps [dict get $forward_early $clock_name]] [ps [dict get $forward_late $clock_name]]]

# ============================================================================
# Result
# ============================================================================

set channel [open $listing w]
puts $channel "# group early late arrival register (ps, $clock_name, $label)"
foreach line $register_lines {
    puts $channel $line
}
close $channel

set channel [open $result w]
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

foreach line $lines {
    puts $line
}
