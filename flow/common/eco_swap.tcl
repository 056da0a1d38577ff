# ==============================================================================
# eco_swap.tcl : slew repair by threshold swap on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(ECO_SPEF)
}

# ==============================================================================
# Drivers of the nets over the slew limit
# ==============================================================================

# A cell of the same size in the fastest flavour has the same footprint and
# pins, so the routed wires stay as they are and only the GDS changes
proc eco_faster_master {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour] || $flavour eq "SL"} {
    return ""
  }
  return ${stem}SL
}

# Output ports are loaded at the end of their wire, where the slew can pass
# the limit while the driver's own pin stays under it
proc eco_slew_drivers {limit} {
  set drivers {}
  set ports [get_ports -quiet -filter "direction == output"]
  foreach pin [concat [get_pins -hierarchical *] $ports] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    if {[lsearch -exact $ports $pin] >= 0} {
      set net [get_nets -quiet [get_full_name $pin]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}

report_check_types -max_slew -violators

set eco_swapped {}
foreach round {1 2 3} {
  set changed 0
  foreach cell [eco_slew_drivers $::env(ECO_SLEW_LIMIT)] {
    set master [get_property [get_cells $cell] ref_name]
    set faster [eco_faster_master $master]
    if {$faster eq ""} {
      continue
    }
    replace_cell [get_cells $cell] $faster
    lappend eco_swapped "$cell $master -> $faster"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}

foreach line $eco_swapped {
  utl::info FLW 930 "ECO swap: $line"
}
report_check_types -max_slew -violators
report_worst_slack -max
report_worst_slack -min

# ==============================================================================
# Results
# ==============================================================================

write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog $::env(ECO_RESULTS)/6_final.v -remove_cells [find_physical_only_masters]
