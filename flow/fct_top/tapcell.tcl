# ==============================================================================
# tapcell.tcl : PLL keep-out rows, taps and the clock root
# ==============================================================================

source $::env(TOP_FLOORPLAN_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ==============================================================================
# PLL keep-out
# ==============================================================================

# The tap placer cuts rows by one halo for every macro. The PLL's wider
# keep-out loses its rows here, so that neither taps nor cells land in it.
lassign [lmap value [dict get $floorplan_pll keep_out] {expr {round($value * $dbu)}}] \
  keep_x0 keep_y0 keep_x1 keep_y1

set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} continue
  if {[$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} continue

  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y

  set left_sites [expr {($keep_x0 - $row_x) / $site_width}]
  set right_x [expr {$row_x + (($keep_x1 - $row_x + $site_width - 1) / $site_width) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_x) / $site_width}]

  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
  }
  incr removed
}
puts "PLL keep-out: $removed rows cut"

# ==============================================================================
# Taps
# ==============================================================================

source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# ==============================================================================
# Clock root
# ==============================================================================

# The core clock mux is fixed at the centre of the spine, midway between the
# four partition clock pins; the tree is built from its output
proc free_site {block row x width} {
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  for {set step 0} {$step < 200} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$row_x + ((($x - $row_x) / $site_width) + $sign * $step) * $site_width}]
      set right [expr {$left + $width}]
      if {$left < [$box xMin] || $right > [$box xMax]} continue
      set taken 0
      foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set other [$inst getBBox]
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin] &&
            [$other xMin] < $right && [$other xMax] > $left} {
          set taken 1
          break
        }
      }
      if {!$taken} {
        return $left
      }
    }
  }
  error "no free site near $x in [$row getName]"
}

lassign [lmap value $floorplan_clock_root {expr {round($value * $dbu)}}] root_x root_y
set root_row NULL
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $root_y && $root_y < [$box yMax] && [$box xMin] <= $root_x && $root_x < [$box xMax]} {
    set root_row $row
  }
}
if {$root_row eq "NULL"} {
  error "no row at the clock root"
}

set root_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_clock_reset/u_core_mux/*" [$inst getName]]} {
    lappend root_cells $inst
  }
}
if {[llength $root_cells] == 0} {
  error "no cell of the core clock mux"
}

lassign [$root_row getOrigin] row_x row_y
foreach inst $root_cells {
  set width [[$inst getMaster] getWidth]
  set x [free_site $block $root_row $root_x $width]
  $inst setOrient [$root_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  puts "clock root cell [$inst getName] at ([expr {double($x) / $dbu}], [expr {double($row_y) / $dbu}])"
}
