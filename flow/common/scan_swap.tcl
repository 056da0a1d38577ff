# ==============================================================================
# scan_swap.tcl : plain flip-flops swapped for scan flip-flops
# ==============================================================================
# The flow's scan_replace fails on this platform, so every DFFHQN becomes an
# SDFH of the same threshold flavour here. Both have QN alone, so the function
# is unchanged with SE low. SI follows D until the chains are stitched after
# global placement, so that no endpoint is left open before then. Instances under SCAN_EXCLUDE (the reset synchronizers)
# keep their plain flops.

set scan_block      [ord::get_db_block]
set scan_en_net     [[$scan_block findBTerm scan_en] getNet]
set scan_exclude    [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]
set scan_swapped    0
set scan_kept       0

if {$scan_en_net eq "NULL"} {
  error "scan_en has no net to drive the scan enables"
}

foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    continue
  }

  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr scan_kept
    continue
  }

  # Nets of the old flop
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  # Same name, so registers match the synthesized netlist
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no SDFHx1 of flavour $flavour for $name"
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]
  set orient   [$inst getOrient]
  $inst rename "${name}_plain"
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {[dict get $nets D] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets D]
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr scan_swapped
}

utl::info FLW 901 "Scan swap: $scan_swapped flip-flops swapped, $scan_kept kept off the chains."
if {$scan_swapped == 0} {
  error "scan swap found no flip-flop to swap"
}

# Scan enable left free from here on, so that shift paths get hold repair
unset_case_analysis [get_ports scan_en]
