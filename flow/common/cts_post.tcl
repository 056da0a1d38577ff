# ==============================================================================
# cts_post.tcl : macro clock pins, constraints and repair after the tree
# ==============================================================================

set cts_block [ord::get_db_block]

# ==============================================================================
# Register file clock pins ahead of the nearest register leaf
# ==============================================================================

# Each register file gets a buffer of its own, fed from the tree a level above
# the leaf that clocks its neighbours, halfway between the two. Its 25 fF clock
# pins then stay off the leaf nets, which would otherwise clock it 60 ps after
# its neighbours and make its 50 ps hold time worse. The buffer is the tree's
# own size: a BUFx4 left the two 25 fF pins at 188 ps of slew at SS.
set cts_macro_levels  $::env(CTS_MACRO_LEVELS)
set cts_macro_buffer  [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
if {$cts_macro_buffer eq "NULL"} {
  error "no cell $::env(CTS_MACRO_BUFFER) for the register files' clock buffers"
}

proc cts_is_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$master getName]]
                && ![$master isBlock]}]
}

proc cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Nets below root that reach registers, through the tree's clock and delay
# buffers
proc cts_leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[cts_is_register_pin $iterm]} {
        incr registers
      }
    }
    if {$registers > 0 && [cts_driver $net] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc cts_distance {box net} {
  set other [[cts_driver $net] getBBox]
  return [expr {abs([$box xMin] - [$other xMin]) + abs([$box yMin] - [$other yMin])}]
}

# The net levels buffers above net, or the highest one reached
proc cts_upstream {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [cts_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set cts_macros {}
foreach entry $::cts_macro_pins {
  lassign $entry iterm root_name
  dict lappend cts_macros [[$iterm getInst] getName] $entry
}

set cts_macro_index 0
dict for {name entries} $cts_macros {
  lassign [lindex $entries 0] first_pin root_name
  set root [$cts_block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock net $root_name is gone after the tree"
  }

  set box [$first_pin getBBox]
  set best ""
  set best_distance 0
  foreach net [cts_leaf_nets $root] {
    set distance [cts_distance $box $net]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf found below $root_name for $name"
  }
  set feed [cts_upstream $best $cts_macro_levels]

  set buffer [odb::dbInst_create $cts_block $cts_macro_buffer "clkbuf_macro_$cts_macro_index"]
  set clock [odb::dbNet_create $cts_block "clknet_macro_$cts_macro_index"]
  $clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock
  foreach entry $entries {
    [lindex $entry 0] connect $clock
  }
  set source [[cts_driver $feed] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$source xMin]) / 2}] [expr {([$box yMin] + [$source yMin]) / 2}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 904 "$name clocked from [$feed getName] by [$buffer getName], next to leaf [$best getName]."
  incr cts_macro_index
}

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# ==============================================================================
# Constraints against the built tree
# ==============================================================================

# Port budgets count from the mean register arrival, known only now
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FUNC)

# Scan enable stays free in the flow, so that shift paths get hold repair.
# The functional constraints give it no arrival, so it gets the shift mode's
# earliest one, from the mean register arrival; its latest stays unset, since
# the shift mode's budget is longer than the functional period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival $::env(FLOW_SCAN_EN_CLOCK)] -min 0 [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew

# ==============================================================================
# Repair
# ==============================================================================

# Delay cells for hold, which the platform's dont-use list bars with every
# other xp cell; buffers alone ran out before the register files' hold was met
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
