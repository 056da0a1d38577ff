# ============================================================================
# flat_hold_swap.tcl : top-level threshold swaps for flat hold and setup misses
# ============================================================================
#
# Both levels are timed flat in one mode and corner (flat_load.tcl). At FF,
# every hold endpoint under the margin gets one spine cell on its data path
# swapped to the next slower threshold flavour of the same cell (SLVT to LVT,
# LVT to RVT). At SS, with SWAP_SETUP_ROUNDS above zero, every setup endpoint
# under the margin gets one spine cell on its data path swapped to the next
# faster flavour (RVT to LVT, LVT to SLVT). The flavours of one cell share
# footprint and pins, so the routed top keeps its wires and only its GDS is
# written again. Cells inside a partition are never touched: the partition is
# hardened. A cell swapped for hold is never taken for setup, nor one swapped
# for setup for hold.
#
# Settings (environment), besides those of flat_load.tcl:
#   SWAP_MARGIN_PS     slack in ps under which an endpoint is repaired
#   SWAP_IN            file of "instance master [setup]" lines, read first
#                      and applied (optional); "setup" marks a setup swap
#   SWAP_OUT           the same list with this session's swaps added
#   SWAP_ROUNDS        rounds of hold timing and swapping at FF (default 4)
#   SWAP_SETUP_ROUNDS  rounds of setup timing and swapping at SS (default 0)
#
# Without setup rounds, the session only applies the list at SS. An endpoint
# left under the margin at FF, with no cell to swap, is reported and left to
# flat timing. The session fails when setup in this mode and corner ends
# negative or worse than before by more than the margin.
# ============================================================================

source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set margin_ps [setting SWAP_MARGIN_PS]
set in_file   [expr {[info exists ::env(SWAP_IN)] ? $::env(SWAP_IN) : ""}]
set out_file  [setting SWAP_OUT]
set rounds    [setting SWAP_ROUNDS 4]
set setup_rounds [expr {[info exists ::env(SWAP_SETUP_ROUNDS)] && $::env(SWAP_SETUP_ROUNDS) ne "" ? $::env(SWAP_SETUP_ROUNDS) : 0}]
if {![string is integer -strict $setup_rounds] || $setup_rounds < 0} {
    fail "SWAP_SETUP_ROUNDS must be a whole number, not '$setup_rounds'"
}
if {![string is double -strict $margin_ps] || $margin_ps < 0} {
    fail "SWAP_MARGIN_PS must be a number of ps, not '$margin_ps'"
}
# Hold is repaired at FF only, setup at SS only
if {$corner eq "SS"} {
    set rounds 0
} else {
    set setup_rounds 0
}

# Commands take the session's units, the standard cells' ps; slack values
# from the Tcl API are in seconds
set margin [expr {$margin_ps * 1e-12}]

# ============================================================================
# Flavours
# ============================================================================

# The next slower flavour of a cell, or "" for RVT and for anything that is
# not a standard cell of the kit
proc slower_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem flavour]} {
        return ""
    }
    set next [expr {$flavour eq "SL" ? "L" : "R"}]
    set cell [get_lib_cells -quiet */${stem}$next]
    if {$cell eq ""} {
        return ""
    }
    return ${stem}$next
}

# The next faster flavour of a cell, or "" for SLVT and for anything that is
# not a standard cell of the kit
proc faster_master {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavour]} {
        return ""
    }
    set next [expr {$flavour eq "R" ? "L" : "SL"}]
    set cell [get_lib_cells -quiet */${stem}$next]
    if {$cell eq ""} {
        return ""
    }
    return ${stem}$next
}

# A leaf cell of the spine, as against one inside a partition instance
proc spine_cell {name} {
    foreach instance $::instances {
        if {[string match "$instance/*" $name]} {
            return 0
        }
    }
    return 1
}

proc swap {instance master} {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        fail "swap list names $instance, which is not in the netlist"
    }
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell eq ""} {
        fail "swap list names master $master, which no library has"
    }
    replace_cell $cell $lib_cell
}

# ============================================================================
# Swaps of earlier sessions
# ============================================================================

set swaps [dict create]
# Cells swapped for setup; every other swap is for hold
set setup_cells [dict create]
if {$in_file ne ""} {
    set handle [open [require $in_file "swap list"] r]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} {
            continue
        }
        if {[llength $line] == 3 && [lindex $line 2] eq "setup"} {
            dict set setup_cells [lindex $line 0] 1
        } elseif {[llength $line] != 2} {
            fail "swap list line cannot be read: '$line'"
        }
        lassign $line instance master
        swap $instance $master
        dict set swaps $instance $master
    }
    close $handle
}
puts "Swaps read: [dict size $swaps]"

set setup_before [sta::worst_slack_cmd max]
set hold_before  [sta::worst_slack_cmd min]
puts [format "Before: setup %.2f ps, hold %.2f ps" [expr {$setup_before * 1e12}] [expr {$hold_before * 1e12}]]

# ============================================================================
# Rounds
# ============================================================================

# The spine's cells on a path's data part, from its startpoint to its
# endpoint; the clock network is not part of it
proc data_cells {path_end} {
    # The path's pins run through the launching clock's network too: the data
    # part starts at the startpoint, and the pins are put in order from it
    set path  [$path_end path]
    set pins  [$path pins]
    set start [get_property $path_end startpoint]
    if {[lindex $pins 0] eq [$path pin]} {
        set pins [lreverse $pins]
    }
    set first [lsearch -exact $pins $start]
    if {$first < 0} {
        fail "startpoint [get_full_name $start] is not on the path to [get_full_name [$path pin]]"
    }
    set cells {}
    foreach pin [lrange $pins $first end] {
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {![spine_cell $name]} {
            continue
        }
        lappend cells $name
    }
    return $cells
}

for {set round 1} {$round <= $rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay min -slack_max $margin_ps \
                       -group_path_count 1000 -endpoint_path_count 1]
    puts "Round $round: [llength $path_ends] hold endpoints under $margin_ps ps"
    if {[llength $path_ends] == 0} {
        break
    }
    set changed 0
    foreach path_end $path_ends {
        set endpoint [get_full_name [[$path_end path] pin]]
        set slack_ps [format %.2f [expr {[$path_end slack] * 1e12}]]
        set chosen ""
        foreach name [data_cells $path_end] {
            set master [get_property [get_cells $name] ref_name]
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] || [dict exists $setup_cells $name]} {
                continue
            }
            set slower [slower_master $master]
            if {$slower ne ""} {
                set chosen [list $name $master $slower]
                break
            }
        }
        if {$chosen eq ""} {
            puts "  $endpoint ($slack_ps ps): no spine cell to swap"
            continue
        }
        lassign $chosen name master slower
        swap $name $slower
        dict set swaps $name $slower
        puts "  $endpoint ($slack_ps ps): $name $master -> $slower"
        incr changed
    }
    if {$changed == 0} {
        break
    }
}

# Setup rounds at SS: one spine cell of each endpoint under the margin takes
# the next faster flavour, the first on its data path that can
for {set round 1} {$round <= $setup_rounds} {incr round} {
    set path_ends [find_timing_paths -path_delay max -slack_max $margin_ps \
                       -group_path_count 1000 -endpoint_path_count 1]
    puts "Setup round $round: [llength $path_ends] setup endpoints under $margin_ps ps"
    if {[llength $path_ends] == 0} {
        break
    }
    set changed 0
    foreach path_end $path_ends {
        set endpoint [get_full_name [[$path_end path] pin]]
        set slack_ps [format %.2f [expr {[$path_end slack] * 1e12}]]
        set chosen ""
        foreach name [data_cells $path_end] {
            set master [get_property [get_cells $name] ref_name]
            if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
                continue
            }
            if {[dict exists $swaps $name] && ![dict exists $setup_cells $name]} {
                continue
            }
            set faster [faster_master $master]
            if {$faster ne ""} {
                set chosen [list $name $master $faster]
                break
            }
        }
        if {$chosen eq ""} {
            puts "  $endpoint ($slack_ps ps): no spine cell to swap for setup"
            continue
        }
        lassign $chosen name master faster
        swap $name $faster
        dict set swaps $name $faster
        dict set setup_cells $name 1
        puts "  $endpoint ($slack_ps ps): $name $master -> $faster (setup)"
        incr changed
    }
    if {$changed == 0} {
        break
    }
}

set setup_after [sta::worst_slack_cmd max]
set hold_after  [sta::worst_slack_cmd min]
puts [format "After: setup %.2f ps, hold %.2f ps" [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}]]

# ============================================================================
# Result
# ============================================================================

set handle [open $out_file w]
puts $handle "# Generated by scripts/flat_hold_swap.tcl: spine cells and the masters they take"
foreach instance [lsort [dict keys $swaps]] {
    puts $handle "$instance [dict get $swaps $instance][expr {[dict exists $setup_cells $instance] ? { setup} : {}}]"
}
close $handle
puts "Swaps written: [dict size $swaps] to $out_file"

set remaining {}
if {$corner eq "FF"} {
    set remaining [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 1000 -endpoint_path_count 1]
}
# Endpoints left under the margin are reported, and flat timing judges them
foreach path_end $remaining {
    puts [format "  left: %s %.2f ps" [get_full_name [[$path_end path] pin]] [expr {[$path_end slack] * 1e12}]]
}
if {$setup_after < 0 || $setup_after < $setup_before - $margin} {
    fail [format "setup in %s fell from %.2f to %.2f ps" $label [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
}
puts "SWAP-DONE $label [dict size $swaps]"
