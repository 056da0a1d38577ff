# ==============================================================================
# footprint.tcl : fct_top partitions, PLL and pins
# ==============================================================================

source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of a master on the net of a top-level port
proc port_loads {port_name master_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set found {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master_name} {
      lappend found $iterm
    }
  }
  return $found
}

# ==============================================================================
# Partitions
# ==============================================================================

# Each partition goes to the slot of the client whose lanes it receives
set placed_partitions {}
set partition_slots {}
foreach slot $floorplan_slots {
  set client [dict get $slot client]
  set loads [port_loads "client${client}_data\[0\]" fct_port]
  if {[llength $loads] != 1} {
    error "client $client lanes reach [llength $loads] partitions"
  }
  set inst [[lindex $loads 0] getInst]
  place_macro -macro_name [$inst getName] -location [list [dict get $slot x] [dict get $slot y]] \
    -orientation [dict get $slot orient] -exact
  $inst setPlacementStatus FIRM
  lappend placed_partitions [$inst getName]
  dict set slot instance [$inst getName]
  lappend partition_slots $slot
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fct_port" && [$inst getName] ni $placed_partitions} {
    error "partition [$inst getName] takes no client"
  }
}

# ==============================================================================
# PLL
# ==============================================================================

set pll [$block findInst [dict get $floorplan_pll instance]]
if {$pll eq "NULL" || [[$pll getMaster] getName] ne "fct_pll"} {
  error "no fct_pll instance [dict get $floorplan_pll instance]"
}
set pll_box [dict get $floorplan_pll box]
place_macro -macro_name [$pll getName] -location [lrange $pll_box 0 1] -orientation R0 -exact
$pll setPlacementStatus FIRM

# No cell within the keep-out; its rows are removed before the taps go in
create_blockage -region [dict get $floorplan_pll keep_out]

# ==============================================================================
# Pins
# ==============================================================================

# Lanes enter at the height of the partition pin that they drive, so the
# strip's buffers need no vertical wire
foreach slot $partition_slots {
  set client [dict get $slot client]
  set x [expr {[dict get $slot side] eq "left" ? 0.0 : [microns [[$block getDieArea] xMax]]}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match "client${client}_*" $name]} continue
    set loads [port_loads $name fct_port]
    if {[llength $loads] != 1} {
      error "$name reaches [llength $loads] partition pins"
    }
    set pin [[lindex $loads 0] getBBox]
    set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    place_pin -pin_name $name -layer [dict get $floorplan_pins edge_layer] -location [list $x $y] \
      -force_to_die_boundary
  }
}

# Bit order by index, so that buses run straight to their registers
proc ordered_ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : 0}]
    lappend names [list $index $name]
  }
  if {[llength $names] == 0} {
    error "no port matches $pattern"
  }
  return [lmap entry [lsort -integer -index 0 $names] {lindex $entry 1}]
}

# Pins side by side from a start position, one step apart in one direction.
# The notch's top edge is no side of the die's bounding box, so its pins are
# drawn at their place instead of being pushed to the nearest side.
proc place_window {edge window step} {
  set y [dict get $edge y]
  set layer [dict get $edge layer]
  set x [dict get $window start]
  set direction [dict get $window direction]
  set limit [dict get $window limit]
  set inside [dict get $edge inside]
  set size [dict get $edge pin_size]
  foreach pattern [dict get $window names] {
    foreach name [ordered_ports $pattern] {
      if {($x - $limit) * $direction > 1e-6} {
        error "pin window ending at $limit is full at $name"
      }
      if {$inside} {
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$y + [lindex $size 1] / 2}]] \
          -pin_size $size
      } else {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
      }
      set x [expr {$x + $direction * $step}]
    }
  }
}

set step [dict get $floorplan_pins step]
foreach edge_name {top notch} {
  set edge [dict get $floorplan_pins $edge_name]
  foreach window_name {centre left right} {
    if {[dict exists $edge $window_name]} {
      place_window $edge [dict get $edge $window_name] $step
    }
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] ports have no pin: [lrange $unplaced 0 9]"
}
