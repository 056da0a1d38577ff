# ==============================================================================
# eco_dr37.tcl : insertion spacing ECO on the routed partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)

set db    [ord::get_db]
set block [ord::get_db_block]

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "ECO: release 1.0 instance $name not found"
  }
  return $inst
}

proc eco_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 941 "ECO: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# ==============================================================================
# Release 1.0 flops that the added logic joins
# ==============================================================================

set below_low     [eco_inst {u_block_decode/below_low$_SDFF_PN0_}]
set fill_inserted [eco_inst {u_block_decode/fill_inserted$_SDFF_PN0_}]
set word_valid    [eco_inst {u_block_decode/word_valid$_SDFF_PN0_}]
set decode_reset  [eco_inst {decode_rst_n$_DFF_P_}]

# The count's chain segment goes in ahead of below_low, whose scan input then
# comes from the segment
set port_nets [dict create \
  clk              [eco_net $below_low CLK] \
  reset            [eco_net $decode_reset QN] \
  scan_en          [eco_net $below_low SE] \
  scan_in          [eco_net $below_low SI] \
  fill_inserted_n  [eco_net $fill_inserted QN] \
  word_valid_n     [eco_net $word_valid QN] \
  below_low_frozen [eco_net $below_low D] \
  below_low_next   [odb::dbNet_create $block eco_dr37_below_low_next] \
  scan_out         [odb::dbNet_create $block eco_dr37_scan_out]]

# Incremental routing follows every edit from here on
remove_fillers
global_route -start_incremental

# ==============================================================================
# Added cells from their netlist
# ==============================================================================

set cells_file $::env(ECO_CELLS)
set stream [open $cells_file]
set text [read $stream]
close $stream

# One statement a line: wires, assigns and cell instances with named pins
set aliases [dict create]
set instances {}
foreach line [split $text "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq "" || [regexp {^(module|endmodule|input|output|wire|\)|\(|\);)} $line]} {
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)\s*;$} $line -> left right]} {
    if {[dict exists $port_nets $left]} {
      dict set aliases $right $left
    } else {
      dict set aliases $left $right
    }
  } elseif {[regexp {^(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\((.*)\);$} $line -> master name pins]} {
    lappend instances [list $master $name [regexp -all -inline {\.(\w+)\(([^)]+)\)} $pins]]
  } else {
    utl::error FLW 942 "ECO: unread line in $cells_file: $line"
  }
}

proc eco_signal_net {signal} {
  global aliases port_nets block
  while {[dict exists $aliases $signal]} {
    set signal [dict get $aliases $signal]
  }
  if {[dict exists $port_nets $signal]} {
    return [dict get $port_nets $signal]
  }
  # A net must not share a cell's name: SPEF readers take such a node for a
  # pin of the cell and leave the net unannotated
  set name eco_dr37_[string map {[ _ ] ""} $signal]_net
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set origin [$below_low getLocation]
set added {}
foreach instance $instances {
  lassign $instance master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 943 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$origin
  $inst setPlacementStatus PLACED
  foreach {- pin signal} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 944 "ECO: $master_name has no pin $pin"
    }
    $iterm connect [eco_signal_net $signal]
  }
  lappend added $inst
}
utl::info FLW 945 "ECO: [llength $added] cells added from [file tail $cells_file]"

# ==============================================================================
# below_low takes the gated decision and the segment's scan output
# ==============================================================================

set below_low_d [$below_low findITerm D]
$below_low_d disconnect
$below_low_d connect [dict get $port_nets below_low_next]

set below_low_si [$below_low findITerm SI]
$below_low_si disconnect
$below_low_si connect [dict get $port_nets scan_out]

# ==============================================================================
# Placement of the added cells alone
# ==============================================================================

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $added {
  set location [$inst getLocation]
  utl::info FLW 946 [format "ECO: %-22s %-22s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
}

# ==============================================================================
# Routing of every net whose pins changed
# ==============================================================================

set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 947 "ECO: [dict size $touched] nets to route again"

global_route -end_incremental

estimate_parasitics -global_routing
report_checks -path_delay max -through [get_nets eco_dr37_below_low_next] -format full_clock_expanded
report_checks -path_delay min -to [get_cells eco_dr37_count_*] -group_path_count 6

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_arguments

# The routed database is kept, so that the finishing stage can be run again
# without routing
write_db $::env(RESULTS_DIR)/6_eco_route.odb
