# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ==============================================================================

set stitch_block      [ord::get_db_block]
set stitch_chains     $::env(SCAN_CHAINS)
set stitch_partitions [expr {[info exists ::env(SCAN_PARTITIONS)] ? $::env(SCAN_PARTITIONS) : {}}]
set stitch_report     $::env(REPORTS_DIR)/scan_chains.txt

# ==============================================================================
# Helpers
# ==============================================================================

proc stitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_net {name} {
  set net [odb::dbNet_create $::stitch_block $name]
  if {$net eq "NULL"} {
    error "net $name exists already"
  }
  return $net
}

# The net a chain element drives, made if the output was left open
proc stitch_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [stitch_net "[$inst getName]_scan_out"]
    $iterm connect $net
  }
  return $net
}

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Frees an output port of its tie cell or buffers, back to a net with loads
proc stitch_release {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
      break
    }
    set upstream "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# The lockup latch that a partition's scan output reaches through repeaters.
# Timing-driven placement buffers that net and may resize the latch (DLLx2).
proc stitch_partition_lockup {driver} {
  set net [$driver getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match DLL* $master] && [[$iterm getMTerm] getName] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  error "no lockup latch behind [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# A negative-level latch loading net; returns the net it drives
proc stitch_lockup_load {name net clock_net} {
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set latch [odb::dbInst_create $::stitch_block $master $name]
  set outer [stitch_net "${name}_q"]
  [$latch findITerm D] connect $net
  [$latch findITerm Q] connect $outer
  [$latch findITerm CLK] connect $clock_net
  set box [[stitch_driver $net] getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  return $outer
}

# Sync pairs stay together, first stage then second, so that no chain ends on a
# synchronizer's first stage and its output reaches one cell alone
proc stitch_units {insts} {
  set seconds {}
  foreach inst $insts {
    if {[regexp {^(.*)/sync_out(\\\[\d+\\\])?\$} [$inst getName] -> path bit]} {
      dict set seconds "$path|$bit" $inst
    }
  }
  set units {}
  set paired {}
  foreach inst $insts {
    if {[regexp {^(.*)/stage1(\\\[\d+\\\])?\$} [$inst getName] -> path bit]
        && [dict exists $seconds "$path|$bit"]} {
      set second [dict get $seconds "$path|$bit"]
      lappend units [list $inst $second]
      dict set paired [$inst getName] 1
      dict set paired [$second getName] 1
    }
  }
  foreach inst $insts {
    if {![dict exists $paired [$inst getName]]} {
      lappend units [list $inst]
    }
  }
  return $units
}

# Units cut into count bands along y, each walked west and back east
proc stitch_bands {units count} {
  set decorated {}
  foreach unit $units {
    lappend decorated [concat [stitch_center [lindex $unit 0]] [list $unit]]
  }
  set sorted [lsort -integer -index 1 $decorated]
  set total [llength $sorted]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $sorted $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -integer -decreasing -index 0 [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 0 [lrange $members $half end]]
    set walk {}
    foreach member [concat $lower $upper] {
      lappend walk [lindex $member 2]
    }
    lappend bands $walk
  }
  return $bands
}

# Links the units from net onwards; returns the net of the last output
proc stitch_walk {net units} {
  foreach unit $units {
    foreach inst $unit {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [stitch_output $inst QN]
    }
  }
  return $net
}

proc stitch_clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# The cell that sources a register's clock, looking through clock gates
proc stitch_clock_root {inst} {
  set net [stitch_clock_net $inst]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [stitch_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set source [$driver getInst]
    if {![string match ICG* [[$source getMaster] getName]]} {
      return [$source getName]
    }
    set net [[$source findITerm CLK] getNet]
  }
  error "clock of [$inst getName] not traced"
}

# ==============================================================================
# Scan flip-flops
# ==============================================================================

set stitch_flops {}
foreach inst [$stitch_block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend stitch_flops $inst
  }
}
if {[llength $stitch_flops] < $stitch_chains} {
  error "scan stitch found [llength $stitch_flops] scan flip-flops"
}

set report [open $stitch_report w]
puts $report "chain  elements  lockups  first  last"

# ==============================================================================
# Partition: chain k from scan_in[k] to scan_out[k]
# ==============================================================================

if {[llength $stitch_partitions] == 0} {
  set bands [stitch_bands [stitch_units $stitch_flops] $stitch_chains]

  for {set chain 0} {$chain < $stitch_chains} {incr chain} {
    set input [$stitch_block findBTerm "scan_in\[$chain\]"]
    set output [$stitch_block findBTerm "scan_out\[$chain\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [stitch_net "scan_in_$chain"]
      $input connect $net
    }

    set units [lindex $bands $chain]
    set last [stitch_walk $net $units]
    stitch_release $output
    $output connect $last

    set count [llength [concat {*}$units]]
    puts $report [format "%5d  %8d  %7d  %s  %s" $chain $count 0 \
      [[lindex $units 0 0] getName] [[lindex $units end end] getName]]
  }
}

# ==============================================================================
# Top: chain k through each partition and its lockup, then the top's segment
# ==============================================================================

if {[llength $stitch_partitions] > 0} {
  set core_net [[[$stitch_block findInst [lindex $stitch_partitions 0]] findITerm core_clk] getNet]

  # Registers by the clock that sources them, the core's first
  set domains {}
  foreach inst $stitch_flops {
    dict lappend domains [stitch_clock_root $inst] $inst
  }
  set core_root [stitch_clock_root [lindex [dict get $domains [lindex [dict keys $domains] 0]] 0]]
  foreach inst $stitch_flops {
    if {[stitch_clock_net $inst] eq $core_net} {
      set core_root [stitch_clock_root $inst]
      break
    }
  }
  set order [concat [list $core_root] [lsort [lsearch -all -inline -not -exact [dict keys $domains] $core_root]]]
  foreach root $order {
    dict set domain_bands $root [stitch_bands [stitch_units [dict get $domains $root]] $stitch_chains]
  }

  for {set chain 0} {$chain < $stitch_chains} {incr chain} {
    set lockups 0
    set count 0

    # Partition boundaries, each closed by a lockup latch of the RTL
    foreach partition $stitch_partitions {
      set driver [[$stitch_block findInst $partition] findITerm "scan_out\[$chain\]"]
      set latch [stitch_partition_lockup $driver]
      if {[[$latch findITerm CLK] getNet] ne $core_net} {
        error "lockup [$latch getName] is not on the partitions' clock"
      }
      incr lockups
    }

    # The top's segment starts behind the last partition's lockup
    set output [$stitch_block findBTerm "scan_out\[$chain\]"]
    [$latch findITerm Q] disconnect
    set net [stitch_net "scan_segment_$chain"]
    [$latch findITerm Q] connect $net
    set first ""
    set previous ""
    foreach root $order {
      set units [lindex [dict get $domain_bands $root] $chain]
      if {[llength $units] == 0} {
        continue
      }
      if {$previous ne ""} {
        set net [stitch_lockup_load "scan_lockup_${chain}_domain_$lockups" $net [stitch_clock_net $previous]]
        incr lockups
      }
      if {$first eq ""} {
        set first [lindex $units 0 0]
      }
      set net [stitch_walk $net $units]
      set previous [lindex $units end end]
      incr count [llength [concat {*}$units]]
    }

    # The port's old path from the last partition is taken away
    stitch_release $output
    $output connect $net

    puts $report [format "%5d  %8d  %7d  %s  %s" $chain $count $lockups [$first getName] [$previous getName]]
  }
}

close $report
utl::info FLW 902 "Scan stitch: [llength $stitch_flops] flip-flops on $stitch_chains chains, see $stitch_report."
