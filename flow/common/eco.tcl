# ==============================================================================
# eco.tcl : slew and hold repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set eco_block [ord::get_db_block]

# ==============================================================================
# Parasitics
# ==============================================================================

# The final report's extraction, read for each corner. Extracting in this
# session would drop the router's patches from the wires, and the detailed
# router then rips up the whole block.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(ECO_SPEF)
}

report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Cells before the changes
# ==============================================================================

set eco_before {}
foreach inst [$eco_block getInsts] {
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ==============================================================================
# Repair
# ==============================================================================

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# ==============================================================================
# Legalization of new and changed cells only
# ==============================================================================

foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {[dict exists $eco_before $name] && [lindex [dict get $eco_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$eco_block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a new, changed or moved cell are routed again, and so
# are those of every cell on such a net and of the cells that abut them. With
# the neighbours' old wires kept, the router found no access to a scan enable
# pin on a buffered net (DRT-1231) and stopped.
proc eco_add_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_nets [$net getName] $net
    }
  }
}

set eco_changed {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before $name]
      && [lindex [dict get $eco_before $name] 0] eq [[$inst getMaster] getName]
      && [lindex [dict get $eco_before $name] 1] eq [$inst getLocation]} {
    continue
  }
  lappend eco_changed $inst
}

# Cells on the nets to route, with the cells that abut them
set ::eco_nets {}
foreach inst $eco_changed {
  eco_add_nets $inst
}
set eco_cells {}
dict for {name net} $::eco_nets {
  foreach iterm [$net getITerms] {
    dict set eco_cells [[$iterm getInst] getName] [$iterm getInst]
  }
}

set eco_reach [expr {round(0.3 * [$eco_block getDbUnitsPerMicron])}]
set eco_boxes {}
dict for {name inst} $eco_cells {
  set box [$inst getBBox]
  lappend eco_boxes [list [expr {[$box xMin] - $eco_reach}] [$box yMin] [expr {[$box xMax] + $eco_reach}] [$box yMax]]
}
foreach other [$eco_block getInsts] {
  if {[[$other getMaster] isBlock]} {
    continue
  }
  set other_box [$other getBBox]
  set ox0 [$other_box xMin]
  set oy0 [$other_box yMin]
  set ox1 [$other_box xMax]
  set oy1 [$other_box yMax]
  foreach box $eco_boxes {
    lassign $box x0 y0 x1 y1
    if {$ox1 >= $x0 && $ox0 <= $x1 && $oy1 > $y0 && $oy0 < $y1} {
      eco_add_nets $other
      break
    }
  }
}
# Pins that an earlier attempt found no access to, with their cells' nets
set access_stream [open $::env(ECO_ACCESS_PINS)]
foreach pin [split [string trim [read $access_stream]] "\n"] {
  if {$pin eq ""} {
    continue
  }
  set inst [$eco_block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell for the pin $pin"
  }
  eco_add_nets $inst
}
close $access_stream
set eco_nets $::eco_nets
dict for {name net} $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 910 "ECO: [llength $eco_changed] cells added, changed or moved, [dict size $eco_nets] nets on them and their neighbours to route again."

global_route -end_incremental

# ==============================================================================
# Routing and fill
# ==============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
