# ==============================================================================
# cts_post.tcl : partition branch, forwarded clock and repair after the tree
# ==============================================================================

set block        [ord::get_db_block]
set root_mux     [$block findInst u_clock_reset/u_core_mux/u_mux]
set root_net     [[$root_mux findITerm Y] getNet]
set clock_buffer BUFx12_ASAP7_75t_L
set dbu          [$block getDbUnitsPerMicron]
lassign [$root_mux getLocation] root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]

# ==============================================================================
# Distant registers on a clock net
# ==============================================================================

# The tree builder leaves a few registers far from the rest of their net (the
# APB reset synchronizers 100 um from their buffer, at 59 ps of clock slew at
# TT). Registers over 30 um from their driver get a clock buffer of their own
# at their centre.
set far_distance [expr {30 * $dbu}]
set far_index    0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getLocation] driver_x driver_y

  set far {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"
        || [$master isBlock] || [string match ICG* [$master getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_distance} {
      lappend far $iterm
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {[llength $far] == 0} continue

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] clock_far_$far_index]
  set far_net [odb::dbNet_create $block clock_far_$far_index]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  incr far_index
}
utl::info FLW 916 "$far_index clock buffers added for distant registers."

# ==============================================================================
# Forwarded clock from the root
# ==============================================================================

# The port buffer becomes a clock buffer beside the root mux, which drives the
# long wire down to the notch edge
set forward_buffer [$block findInst $::cts_forward_buffer]
$forward_buffer swapMaster [[ord::get_db] findMaster $clock_buffer]
$forward_buffer setLocation $root_x $root_y
$forward_buffer setPlacementStatus PLACED
[$forward_buffer findITerm A] connect $root_net

# ==============================================================================
# Clock inputs
# ==============================================================================

# The clock ports are driven by the outside as if by a BUFx2, so each gets a
# clock buffer at its pin ahead of the long wire into the spine
set core_box [$block getCoreArea]
estimate_parasitics -placement
foreach port {ref_clk pclk test_clk} {
  set bterm [$block findBTerm $port]
  set net [get_nets [[$bterm getNet] getName]]
  set box [$bterm getBBox]
  set x [expr {double(min(max([$box xMin], [$core_box xMin]), [$core_box xMax])) / $dbu}]
  set y [expr {double(min(max([$box yMin], [$core_box yMin]), [$core_box yMax] - 1000)) / $dbu}]
  insert_buffer -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
    -buffer_cell $clock_buffer -location [list $x $y] -buffer_name ${port}_input -net_name ${port}_buffered
}

# The PLL takes at most 25 ps of transition on its reference, so its pin gets
# a clock buffer of its own at the edge of the keep-out, 8 um away
set pll_pin [get_pins u_pll/ref_clk]
set pll_box [[[$block findInst u_pll] findITerm ref_clk] getBBox]
set pll_outline [[$block findInst u_pll] getBBox]
insert_buffer -net [get_nets -of_objects $pll_pin] -load_pins $pll_pin -buffer_cell $clock_buffer \
  -location [list [expr {double([$pll_box xMin]) / $dbu}] [expr {double([$pll_outline yMin]) / $dbu - 8.5}]] \
  -buffer_name pll_reference_driver -net_name pll_reference

# ==============================================================================
# Partition branch
# ==============================================================================

# Mean register clock latency inside the partition at one corner, written
# beside its view
proc partition_latency {corner_variable} {
  set view [lsearch -inline -glob $::env($corner_variable) */fct_port_*.lib]
  set stream [open [file rootname $view].latency]
  set latency [string trim [read $stream]]
  close $stream
  return $latency
}

# Mean late (slow) and early (fast) arrival of a rising clock at the pins
proc mean_arrival {pins property} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin $property]}]
  }
  return [expr {$total / [llength $pins]}]
}

set partition_latency(slow) [partition_latency SLOW_LIB_FILES]
set partition_latency(fast) [partition_latency FAST_LIB_FILES]

# Spine registers on the core clock, partitions aside
set spine_registers {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fct_port"} {
    lappend spine_registers $pin
  }
}

# The partitions hang on one driver at the root, and clock buffers go in
# ahead of it until their registers arrive with the spine's. Were the spine
# earlier even so, the spine's own roots would get the delay instead.
set partition_pins {}
foreach name $::cts_partition_pins {
  set iterm [[$block findInst $name] findITerm core_clk]
  $iterm connect $root_net
  lappend partition_pins [get_pins $name/core_clk]
}
estimate_parasitics -placement
insert_buffer -net [get_nets [$root_net getName]] -load_pins $partition_pins -buffer_cell $clock_buffer \
  -location $root_location -buffer_name partition_clock_driver -net_name partition_core_clk

# The left and right pairs of clock pins lie 130 um apart, so each pair gets
# a buffer of its own beside it
foreach side {left right} {
  set pair {}
  set sum_y 0.0
  foreach pin $partition_pins {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    if {($side eq "left") == ($x < [lindex $root_location 0])} {
      lappend pair $pin
      set pair_x $x
      set sum_y [expr {$sum_y + double([$box yMin]) / $dbu}]
    }
  }
  set inward [expr {$side eq "left" ? 2.0 : -2.0}]
  insert_buffer -net [get_nets -of_objects [lindex $pair 0]] -load_pins $pair -buffer_cell $clock_buffer \
    -location [list [expr {$pair_x + $inward}] [expr {$sum_y / [llength $pair]}]] \
    -buffer_name partition_clock_$side -net_name partition_core_clk_$side
}

# The scan lockups that drive a partition's scan inputs are clocked by a
# buffer of their own on that partition's clock pin net. On their spine leaf
# they opened 35 ps after the mean register, and the half cycle into the
# partition missed setup by 20 ps. From the pin net the half cycle is kept
# whole, and hold at the scan inputs still reads over 300 ps at SS and FF.
set lockup_groups [dict create]
foreach name $::cts_partition_pins {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      set inst [$driver getInst]
      if {[$driver isOutputSignal] && [string match DLL* [[$inst getMaster] getName]]} {
        dict lappend lockup_groups $name $inst
      }
    }
  }
}

set partition_lockups {}
dict for {target lockups} $lockup_groups {
  set sum_x 0
  set sum_y 0
  foreach inst $lockups {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] lockup_clock_$target]
  set lockup_net [odb::dbNet_create $block lockup_clock_$target]
  $lockup_net setSigType CLOCK
  [$buffer findITerm A] connect [[[$block findInst $target] findITerm core_clk] getNet]
  [$buffer findITerm Y] connect $lockup_net
  $buffer setLocation [expr {$sum_x / [llength $lockups]}] [expr {$sum_y / [llength $lockups]}]
  $buffer setPlacementStatus PLACED
  foreach inst $lockups {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $lockup_net
    lappend partition_lockups [$inst getName]
  }
}
set spine_registers [lmap pin $spine_registers {
  if {[get_full_name [get_cells -of_objects $pin]] in $partition_lockups} continue
  set pin
}]
utl::info FLW 915 "[llength $partition_lockups] scan lockups clocked from the partition clock pins."

# The branch's first buffer, from the root
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}
set side_buffer [net_driver [[[$block findInst [lindex $::cts_partition_pins 0]] findITerm core_clk] getNet]]
set branch_head [net_driver [[$side_buffer findITerm A] getNet]]

set step 0
while 1 {
  estimate_parasitics -placement
  set spine(slow)     [mean_arrival $spine_registers arrival_max_rise]
  set spine(fast)     [mean_arrival $spine_registers arrival_min_rise]
  set partition(slow) [expr {[mean_arrival $partition_pins arrival_max_rise] + $partition_latency(slow)}]
  set partition(fast) [expr {[mean_arrival $partition_pins arrival_min_rise] + $partition_latency(fast)}]
  set offset [expr {($partition(slow) - $spine(slow) + $partition(fast) - $spine(fast)) / 2.0}]
  utl::info FLW 912 [format "Core clock step %d: spine registers %.1f / %.1f ps, partition registers %.1f / %.1f ps (slow / fast)." \
    $step $spine(slow) $spine(fast) $partition(slow) $partition(fast)]

  # The offset is balanced midway between the corners, since the partition's
  # own tree scales less from slow to fast than the spine's. A step is one
  # lightly loaded clock buffer, about 24 ps slow and 13 ps fast.
  if {abs($offset) <= 9.0 || $step >= 20} {
    break
  }
  incr step
  if {$offset < 0} {
    set head_pin [get_pins [$branch_head getName]/A]
    insert_buffer -net [get_nets [[[$branch_head findITerm A] getNet] getName]] -load_pins $head_pin \
      -buffer_cell $clock_buffer -location $root_location -buffer_name partition_clock_delay \
      -net_name partition_core_clk
    set branch_head [net_driver [[$branch_head findITerm A] getNet]]
  } else {
    set spine_roots {}
    foreach pin [get_pins -of_objects [get_nets [$root_net getName]]] {
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {[get_property $pin direction] eq "input"
          && $cell ne [$forward_buffer getName] && $cell ne [$branch_head getName]} {
        lappend spine_roots $pin
      }
    }
    insert_buffer -net [get_nets [$root_net getName]] -load_pins $spine_roots -buffer_cell $clock_buffer \
      -location $root_location -buffer_name spine_clock_delay -net_name spine_core_clk
  }
}
utl::info FLW 913 [format "Partition registers %+.1f ps from the spine's at the slow corner, %+.1f ps at the fast." \
  [expr {$partition(slow) - $spine(slow)}] [expr {$partition(fast) - $spine(fast)}]]

# ==============================================================================
# Reference and APB trees against the core tree in shift
# ==============================================================================

# In shift every domain runs on test_clk through its own mux, so the crossings
# between domains become same-clock paths with a hold check. The reference and
# APB trees, far smaller than the core's, get delay at their mux outputs until
# their registers arrive with the core's as seen from test_clk. Both clocks
# are slow, so the extra latency costs nothing in the functional mode.
proc shift_arrival {clock mux property} {
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match fct_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  return [expr {[mean_arrival $registers $property] - [get_property [get_pins $mux/Y] $property]
                + [get_property [get_pins $mux/B1] $property]}]
}

set core_mux u_clock_reset/u_core_mux/u_mux
foreach {clock mux} {ref_clk u_clock_reset/u_ref_mux/u_mux pclk u_clock_reset/u_apb_mux/u_mux} {
  set step 0
  while 1 {
    estimate_parasitics -placement
    set core(slow)   [shift_arrival core_clk $core_mux arrival_max_rise]
    set core(fast)   [shift_arrival core_clk $core_mux arrival_min_rise]
    set domain(slow) [shift_arrival $clock $mux arrival_max_rise]
    set domain(fast) [shift_arrival $clock $mux arrival_min_rise]
    set offset [expr {($domain(slow) - $core(slow) + $domain(fast) - $core(fast)) / 2.0}]
    if {$offset >= -9.0 || $step >= 40} {
      break
    }
    incr step
    set mux_net [get_nets -of_objects [get_pins $mux/Y]]
    insert_buffer -net $mux_net -load_pins [get_pins -of_objects $mux_net -filter "direction == input"] \
      -buffer_cell $clock_buffer -location [lmap value [[$block findInst $mux] getLocation] {expr {double($value) / $dbu}}] \
      -buffer_name ${clock}_shift_delay -net_name ${clock}_shift
  }
  utl::info FLW 914 [format "%s registers %+.1f / %+.1f ps from the core's in shift (slow / fast), %d clock buffers added." \
    $clock [expr {$domain(slow) - $core(slow)}] [expr {$domain(fast) - $core(fast)}] $step]
}

# ==============================================================================
# Constraints and repair
# ==============================================================================

# The new clock buffers push cells aside, which stretches some wires. scan_mode
# and the mux selects behind it are constants, which the repair would skip.
detailed_placement
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)

source $::env(FLOW_ROOT_DIR)/flow/common/cts_post.tcl

# Supplies of the tree's and the repair's cells
global_connect
