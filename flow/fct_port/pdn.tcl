# ==============================================================================
# pdn.tcl : fct_port supply grid, M1 to M6
# ==============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Standard cells
# ==============================================================================

# Rails on M1 and M2, M5 straps across them, M6 straps as the partition's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6

set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  0.300

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ==============================================================================
# Straps at row ends beside the register files
# ==============================================================================

# A rail that stops at a register file's halo is fed from one side only, and
# the macros' clock buffers are placed at these row ends. Each such row end
# gets a strap pair of its own, unless a regular pair lies within a micron.
set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right  [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set pair_width  [expr {2 * $strap_width + $strap_spacing}]
set pair_reach  1.0
set clearance   0.08

# Row ends away from the core edge
set row_ends {}
foreach row [$block getRows] {
  set left  [expr {[[$row getBBox] xMin] / double($dbu)}]
  set right [expr {[[$row getBBox] xMax] / double($dbu)}]
  if {$left > $core_left + 0.5} {
    lappend row_ends [list [format %.3f $left] 1]
  }
  if {$right < $core_right - 0.5} {
    lappend row_ends [list [format %.3f $right] -1]
  }
}

foreach row_end [lsort -unique $row_ends] {
  lassign $row_end edge direction

  # Regular pairs around this row end
  set regular_pairs {}
  set first [expr {int(floor(($edge - $core_left - $strap_offset) / $strap_pitch)) - 1}]
  for {set index $first} {$index <= $first + 3} {incr index} {
    set start [expr {$core_left + $strap_offset + $index * $strap_pitch}]
    lappend regular_pairs [list $start [expr {$start + $pair_width}]]
  }

  set fed 0
  foreach pair $regular_pairs {
    lassign $pair start end
    if {$direction > 0 && $start >= $edge && $end - $edge < $pair_reach} {
      set fed 1
    }
    if {$direction < 0 && $end <= $edge && $edge - $start < $pair_reach} {
      set fed 1
    }
  }
  if {$fed} {
    continue
  }

  # First inset that keeps clear of the regular pairs
  foreach inset {0.1 0.3 0.5 0.7} {
    if {$direction > 0} {
      set start [expr {$edge + $inset}]
    } else {
      set start [expr {$edge - $inset - $pair_width}]
    }
    set end [expr {$start + $pair_width}]
    set clear 1
    foreach pair $regular_pairs {
      lassign $pair regular_start regular_end
      if {$start < $regular_end + $clearance && $end > $regular_start - $clearance} {
        set clear 0
      }
    }
    if {$clear} {
      add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
        -pitch $strap_pitch -offset [format %.3f [expr {$start - $core_left}]] -number_of_straps 1
      break
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ==============================================================================
# Register files
# ==============================================================================

# Each register file draws about 8 mW through its M4 rails. Wide M5 straps at
# 1.08 um over the macro give those rails and the M6 pins enough vias; the
# core's 5.4 um straps alone left the macros with three times the budget.
define_pdn_grid -name register_files -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid register_files -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3

add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
