# ============================================================================
# flat_load.tcl : one corner of both levels, linked flat and constrained
# ============================================================================

proc fail {message} {
    puts "FLAT-ERROR: $message"
    exit 1
}

proc require {path what} {
    if {$path eq "" || ![file isfile $path]} {
        fail "$what is missing: '$path'"
    }
    return $path
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# ============================================================================
# Settings
# ============================================================================

set project         [file dirname [file dirname [file normalize [info script]]]]
set mode            [setting FLAT_MODE]
set corner          [setting FLAT_CORNER]
set parasitics      [setting FLAT_PARASITICS spef]
set clocks          [setting FLAT_CLOCKS propagated]
set instances       [setting FLAT_INSTANCES "u_port0 u_port1 u_port2 u_port3"]
set unannotated_max [setting FLAT_UNANNOTATED_MAX 0]

if {$mode ni {func shift}} {
    fail "FLAT_MODE must be func or shift, not '$mode'"
}
if {$corner ni {SS TT FF}} {
    fail "FLAT_CORNER must be SS, TT or FF, not '$corner'"
}
if {$parasitics ni {spef none}} {
    fail "FLAT_PARASITICS must be spef or none, not '$parasitics'"
}
if {$clocks ni {propagated ideal}} {
    fail "FLAT_CLOCKS must be propagated or ideal, not '$clocks'"
}

set label "$mode $corner"

# ============================================================================
# Inputs
# ============================================================================

set top_netlist  [require [setting FLAT_TOP_NETLIST] "top netlist"]
set port_netlist [require [setting FLAT_PORT_NETLIST] "partition netlist"]
set sdc          [require [setting FLAT_SDC $project/constraints/fct_top.$mode.sdc] "$mode SDC"]

if {$parasitics eq "spef"} {
    set top_spef  [require [setting FLAT_TOP_SPEF] "top SPEF"]
    set port_spef [require [setting FLAT_PORT_SPEF] "partition SPEF"]
}

# One corner per session, because with several corners loaded the clock
# latencies mix them
source [file join $project scripts sta_libraries.tcl]
set libraries [sta_libraries $project $corner]

foreach library $libraries {
    read_liberty [require $library "Liberty"]
}

# ============================================================================
# Netlists
# ============================================================================

# The partition's netlist goes first, so that fct_port links as a module of
# cells and never as a black box
if {[catch {read_verilog $port_netlist} message]} {
    fail "cannot read $port_netlist: $message"
}
if {[catch {read_verilog $top_netlist} message]} {
    fail "cannot read $top_netlist: $message"
}
if {[catch {link_design -no_black_boxes fct_top} linked]} {
    fail "fct_top does not link: $linked"
}
if {!$linked} {
    fail "fct_top does not link: a module or cell above is missing"
}

foreach instance $instances {
    set cell [get_cells -quiet $instance]
    if {$cell eq ""} {
        fail "no instance $instance in fct_top"
    }
    if {[get_property $cell ref_name] ne "fct_port" || ![get_property $cell is_hierarchical]} {
        fail "$instance is not a linked fct_port"
    }
}

# ============================================================================
# Parasitics
# ============================================================================

# Each partition instance takes the partition's SPEF under its own path. The
# nets that cross a boundary are joined at the partition's port nodes.
if {$parasitics eq "spef"} {
    if {[catch {read_spef $top_spef} message]} {
        fail "cannot read $top_spef: $message"
    }
    foreach instance $instances {
        if {[catch {read_spef -path $instance $port_spef} message]} {
            fail "cannot read $port_spef for $instance: $message"
        }
    }

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]

    # A driver with no load (an unused SRAM bit or input port) has no wire, so
    # only loaded drivers count
    set missing {}
    set unloaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        if {[get_pins -quiet $name] ne ""} {
            set nets [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set nets [get_nets -quiet $name]
        } else {
            fail "unannotated driver $name is not in the netlist"
        }
        set loads {}
        foreach net $nets {
            lappend loads {*}[get_pins -quiet -filter "direction == input" -of_objects $net]
            lappend loads {*}[get_ports -quiet -filter "direction == output" -of_objects $net]
        }
        if {[llength $loads] > 0} {
            lappend missing $name
        } else {
            incr unloaded
        }
    }
    puts "Parasitics: [llength $missing] loaded drivers unannotated, $unloaded without load"
    foreach name $missing {
        puts "  unannotated: $name"
    }
    if {[llength $missing] > $unannotated_max} {
        fail "[llength $missing] loaded drivers have no parasitics (at most $unannotated_max allowed)"
    }
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC measures its port budgets from the mean arrival of the built tree
if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# The register files have a typical view only, which is used at every corner
set register_files [get_lib_cells */fakeregfile_*]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late  1.10 -cell_delay $register_files

foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts "Port budgets on $clock count from $pin"
}
