# ==============================================================================
# eco.tcl : slew repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set eco_block [ord::get_db_block]
exec cp $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb

# ==============================================================================
# Routed parasitics
# ==============================================================================

proc eco_parasitics {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}

eco_parasitics 5_route_pre_eco

# ==============================================================================
# Cells before the changes
# ==============================================================================

set eco_before {}
foreach inst [$eco_block getInsts] {
  dict set eco_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
if {[info exists ::env(FASTROUTE_TCL)]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# ==============================================================================
# Changes
# ==============================================================================

# The register files' own clock buffers drive 50 fF of clock pins; a BUFx4
# there missed the 150 ps slew limit at SS, so they take the tree's buffer
set eco_clock_buffer [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
foreach inst [$eco_block getInsts] {
  if {[string match $::env(ECO_CLOCK_PATTERN) [$inst getName]]
      && [[$inst getMaster] getName] ne [$eco_clock_buffer getName]} {
    $inst swapMaster $eco_clock_buffer
  }
}

# Hold was repaired with its margin at global routing; the extracted figures
# above show whether it still holds, and a repair here would work on estimates
repair_design -verbose

# ==============================================================================
# Legalization of new and changed cells only
# ==============================================================================

set eco_changed {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  if {![dict exists $eco_before $name] || [lindex [dict get $eco_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend eco_changed $inst
  } else {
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

# Wires of every net on a new, changed or moved cell are routed again
set eco_nets {}
foreach inst [$eco_block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $eco_before $name]
                   || [lindex [dict get $eco_before $name] 0] ne [[$inst getMaster] getName]
                   || [lindex [dict get $eco_before $name] 1] ne [$inst getLocation]}]
  if {!$moved} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set eco_nets [$net getName] $net
    }
  }
}
dict for {name net} $eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 910 "ECO: [llength $eco_changed] cells added or changed, [dict size $eco_nets] nets to route again."

global_route -end_incremental

# ==============================================================================
# Routing and fill
# ==============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
eco_parasitics 5_route_eco
