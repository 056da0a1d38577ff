# ==============================================================================
# scan_stitch.tcl : top scan chains, stitched once globally placed
# ==============================================================================

# Every pin is placed with the floorplan, so the flow skips its placement
# without pins and the cells are still unplaced at that hook. The chains are
# stitched after global placement instead, where the cell locations are real.

# Scan enable back to the repair that follows
unset_dont_touch [get_nets scan_en]

# The flow sources hooks inside a procedure, while the shared script's
# procedures read its variables as globals, so it runs at the global level
uplevel #0 [list source $::env(FLOW_ROOT_DIR)/flow/common/scan_stitch.tcl]

# ==============================================================================
# Core segment moved to the end of each chain
# ==============================================================================

# The stitch puts the core segment first and ends every chain in the
# reference domain. The scan outputs are budgeted against core_clk in the
# functional mode as well, so each chain is turned to end on its core segment:
# the segments after the first lockup move ahead of it, and that lockup moves
# behind them, clocked by the last segment's clock.

proc segment_next {net chain} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {$pin eq "D" && [string match "scan_lockup_${chain}_domain_*" [$inst getName]]} {
      return [list lockup $inst]
    }
  }
  return {}
}

set segment_block [ord::get_db_block]
set segment_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $segment_report "chain  elements  lockups  first  last"

for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set start [$segment_block findNet "scan_segment_$chain"]
  set port [$segment_block findBTerm "scan_out\[$chain\]"]

  # Segments and the lockups between them, in chain order
  set segments [list {}]
  set lockups {}
  set net $start
  while {[llength [set next [segment_next $net $chain]]] > 0} {
    lassign $next kind inst
    if {$kind eq "flop"} {
      lset segments end [concat [lindex $segments end] [list $inst]]
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend lockups $inst
      lappend segments {}
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {[$port getNet] ne $net} {
    error "scan chain $chain does not end on its port"
  }

  if {[llength $lockups] > 0} {
    set core [lindex $segments 0]
    set rest [lindex $segments 1]
    set tail [lindex $segments end]
    set lockup [lindex $lockups 0]
    set core_out [[$lockup findITerm D] getNet]
    set lockup_out [[$lockup findITerm Q] getNet]
    set tail_out $net

    # The second segment starts at the chain's entry, the core segment
    # behind the moved lockup
    [[lindex $rest 0] findITerm SI] disconnect
    [[lindex $rest 0] findITerm SI] connect $start
    [[lindex $core 0] findITerm SI] disconnect
    [[lindex $core 0] findITerm SI] connect $lockup_out

    # The lockup follows the last segment, on its clock
    $port disconnect
    [$lockup findITerm D] disconnect
    [$lockup findITerm D] connect $tail_out
    [$lockup findITerm CLK] disconnect
    [$lockup findITerm CLK] connect [[[lindex $tail end] findITerm CLK] getNet]
    set box [[lindex $tail end] getBBox]
    $lockup setLocation [$box xMin] [$box yMin]

    # The core segment ends on the port
    $port connect $core_out
    set segments [concat [lrange $segments 1 end] [list $core]]
  }

  set flops [concat {*}$segments]
  puts $segment_report [format "%5d  %8d  %7d  %s  %s" $chain [llength $flops] \
    [expr {[llength $lockups] + [llength $::stitch_partitions]}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $segment_report
utl::info FLW 905 "Scan chains turned to end on their core segments."

# ==============================================================================
# Lockups beside the next partition
# ==============================================================================

# A lockup passes data half a cycle after its clock falls, so the long wire
# between two partitions belongs ahead of it, where the path has a whole
# cycle. Placement leaves each lockup somewhere along that wire, with
# repeaters on either side, so the repeaters behind it are joined to those
# ahead of it and the lockup moves to the far end, beside the scan input that
# it drives.
proc net_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no load"
}

foreach partition $::stitch_partitions {
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set driver [[$segment_block findInst $partition] findITerm "scan_out\[$chain\]"]
    set lockup [stitch_partition_lockup $driver]
    set ahead_net [[$lockup findITerm D] getNet]
    set behind_net [[$lockup findITerm Q] getNet]

    # Repeaters behind the lockup joined to those ahead of it
    [$lockup findITerm D] disconnect
    [$lockup findITerm Q] disconnect
    foreach iterm [$behind_net getITerms] {
      $iterm disconnect
      $iterm connect $ahead_net
    }
    odb::dbNet_destroy $behind_net

    # Last net of the repeaters, and the scan input at its end
    set last_net $ahead_net
    set load [net_load $last_net]
    while {[string match BUF* [[[$load getInst] getMaster] getName]]} {
      set last_net [[[$load getInst] findITerm Y] getNet]
      set load [net_load $last_net]
    }

    # Lockup between the last repeater and the scan input
    set outer_net [odb::dbNet_create $segment_block "scan_lockup_${chain}_${partition}_q"]
    $load disconnect
    [$lockup findITerm D] connect $last_net
    [$lockup findITerm Q] connect $outer_net
    $load connect $outer_net
    set box [$load getBBox]
    $lockup setLocation [$box xMin] [$box yMin]
  }
}

# ==============================================================================
# Scan output buffers
# ==============================================================================

# The stitch drives each scan output straight from its last flip-flop, and the
# repair after placement leaves nets on ports alone, so every port gets its
# buffer back, at the pin
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$segment_block findBTerm "scan_out\[$chain\]"]
  set chain_net [$port getNet]
  set buffer [odb::dbInst_create $segment_block $port_buffer "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $segment_block "scan_out_port_$chain"]
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$segment_block getCoreArea] yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
}

