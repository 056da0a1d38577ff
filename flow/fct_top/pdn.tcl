# ==============================================================================
# pdn.tcl : fct_top supply grid, M1 to M9, and the PLL rails
# ==============================================================================

source $::env(TOP_FLOORPLAN_TCL)

add_global_connection -net VDD     -inst_pattern {.*}      -pin_pattern {^VDD$}     -power
add_global_connection -net VSS     -inst_pattern {.*}      -pin_pattern {^VSS$}     -ground
add_global_connection -net VDD_PLL -inst_pattern {^u_pll$} -pin_pattern {^VDD_PLL$} -power
add_global_connection -net VSS_PLL -inst_pattern {^u_pll$} -pin_pattern {^VSS_PLL$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power {VDD_PLL VSS_PLL}

# ==============================================================================
# Standard cells and mesh
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

# The PLL rails belong to the domain too, so every core stripe names its nets,
# in the order in which they start from the core's lower-left corner
set core_nets {VDD VSS}

# Rails, then M5 and M6 straps as in the partitions
add_pdn_stripe -grid core -layer M1 -nets $core_nets -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -nets $core_nets -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -nets $core_nets -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -nets $core_nets -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 over the spine at twice the partitions' pitch; the partitions get their
# own below
set m7 [dict get $floorplan_mesh M7]
add_pdn_stripe -grid core -layer M7 -nets $core_nets -width [dict get $m7 width] \
  -spacing [dict get $m7 spacing] -pitch [expr {2 * [dict get $m7 pitch]}] -offset 2.0

# M8 evenly over the core. The PLL grid keeps M9 out of the keep-out but M8
# only off the macro, so a blockage covers the keep-out on M8 while the grid
# is built; pll_pins.tcl removes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [dict get $floorplan_pll keep_out] {expr {round($value * $dbu)}}] \
  keep_x0 keep_y0 keep_x1 keep_y1
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M8] $keep_x0 $keep_y0 $keep_x1 $keep_y1

set m8 [dict get $floorplan_mesh M8]
add_pdn_stripe -grid core -layer M8 -nets [dict get $m8 nets] -width [dict get $m8 width] \
  -spacing [dict get $m8 spacing] -pitch [dict get $m8 pitch] -offset [dict get $m8 offset]

# M9 under the bump pads
set m9 [dict get $floorplan_mesh M9]
foreach strap [dict get $m9 straps] {
  add_pdn_stripe -grid core -layer M9 -nets [dict get $strap nets] -width [dict get $m9 width] \
    -spacing [dict get $m9 spacing] -pitch [dict get $m9 pitch] -offset [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==============================================================================
# Partitions
# ==============================================================================

# M7 pairs over each partition, a VDD and a VSS strap either side of its
# centre line. The offset counts from the partition's edge, so the mirrored
# partitions get the same pattern.
set m7_pitch [dict get $m7 pitch]
set m7_half [expr {([dict get $m7 width] + [dict get $m7 spacing]) / 2}]
set port_half [expr {[[[ord::get_db] findMaster fct_port] getWidth] / (2.0 * $dbu)}]
set m7_first [expr {$port_half - $m7_half}]
set m7_first [expr {$m7_first - floor(($m7_first - [dict get $m7 width] / 2) / $m7_pitch) * $m7_pitch}]

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fct_port -grid_over_pg_pins
add_pdn_stripe -grid partitions -layer M7 -nets $core_nets -width [dict get $m7 width] \
  -spacing [dict get $m7 spacing] -pitch $m7_pitch -offset $m7_first
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# ==============================================================================
# PLL
# ==============================================================================

# Its own rails on M9 over the macro, each under its own pad, and no core strap
# within the keep-out
set pll_halo [expr {[lindex [dict get $floorplan_pll keep_out] 2] - [lindex [dict get $floorplan_pll box] 2]}]
define_pdn_grid -name pll -voltage_domains CORE -macro -cells fct_pll \
  -halo [list $pll_halo $pll_halo $pll_halo $pll_halo] -grid_over_boundary

set pll_x [lindex [dict get $floorplan_pll box] 0]
set strap_width [dict get $m9 width]
foreach net {VDD_PLL VSS_PLL} {
  set positions [lsort -real [dict get $floorplan_pll_straps $net]]
  set count [llength $positions]
  set first [lindex $positions 0]
  set pitch [expr {([lindex $positions end] - $first) / ($count - 1)}]
  add_pdn_stripe -grid pll -layer M9 -nets $net -width $strap_width -number_of_straps $count \
    -pitch $pitch -spacing [expr {$pitch - $strap_width}] -offset [expr {$first - $pll_x}]
}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114
