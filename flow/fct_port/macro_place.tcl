# ==============================================================================
# macro_place.tcl : register file stacks on the south core edge
# ==============================================================================

source $::env(PORT_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lowest origin at or above a height that puts the master's pins on the tracks
# of their layer, since the stack pitches are no multiple of the M4 pitch
proc track_origin {block master orient height} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    set offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
    if {$orient in {MX R180}} {
      set offset [expr {[$master getHeight] - $offset}]
    }
    foreach track [[$block findTrackGrid $layer] getGridY] {
      if {$track - $offset >= $height} {
        return [expr {$track - $offset}]
      }
    }
  }
  error "no track for [$master getName] above $height"
}

set taken {}
foreach stack $floorplan_stacks {
  set master [dict get $stack master]
  set pattern [dict get $stack path]
  set count [dict get $stack count]
  set orient [dict get $stack orient]

  # Next unplaced instances of the master on the unit's path, in name order
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name] && $name ni $taken} {
      lappend candidates $name
    }
  }
  set candidates [lsort -dictionary $candidates]
  if {[llength $candidates] < $count} {
    error "stack [dict get $stack name]: [llength $candidates] free $master on $pattern, $count needed"
  }

  set x [dict get $stack x]
  set height [expr {round([dict get $stack y] * $dbu)}]
  foreach name [lrange $candidates 0 [expr {$count - 1}]] {
    set inst [$block findInst $name]
    set y [track_origin $block [$inst getMaster] $orient $height]
    place_macro -macro_name $name -location [list $x [expr {double($y) / $dbu}]] \
      -orientation $orient -exact
    lappend taken $name
    set height [[$inst getBBox] yMax]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $taken} {
    error "macro [$inst getName] belongs to no stack"
  }
}
