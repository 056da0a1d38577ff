# ==============================================================================
# pll_pins.tcl : PLL rail pins on their M9 straps, then supply checks
# ==============================================================================

# The PLL grid is a macro grid, which makes no pins; each PLL rail gets one
# on every M9 strap of its own, where its bump feeds it
set block [ord::get_db_block]
set m9 [[ord::get_db_tech] findLayer M9]

# The M8 blockage over the PLL keep-out has served the grid
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved] || [$obstruction getInstance] ne "NULL"} continue
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M8"} {
    odb::dbObstruction_destroy $obstruction
  }
}

foreach net_name {VDD_PLL VSS_PLL} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  $net setSpecial
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} continue
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr straps
    }
  }
  if {$straps < 3} {
    error "$net_name has $straps M9 straps, fewer than three"
  }
  puts "$net_name: $straps M9 straps as pins"
}

source $::env(FLOW_ROOT_DIR)/flow/common/supply_check.tcl
