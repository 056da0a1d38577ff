# ==============================================================================
# supply_check.tcl : every supply pin on its net
# ==============================================================================

# Taps, port buffers and repair buffers get their supplies here
global_connect

set missing 0
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
}
if {$missing > 0} {
  error "$missing supply pins are on no net"
}

# The grid is traced here only while the cells are unplaced, because a placed
# design gets the full trace in flow_checks.tcl
if {$unplaced > 0} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -floorplanning
    }
  }
}
