# ==============================================================================
# top_views.tcl : fct_top hand-off views for chip integration, one corner
# ==============================================================================
#
# The routed top with the flow's extraction, timed in the functional mode at
# one corner, as the partition's views are: with several corners loaded every
# view gets the slow corner's clock-to-output. Writes fct_top_CORNER.lib and,
# at the slow corner, the abstract fct_top.lef, to VIEW_DIR.
# ==============================================================================

package require json

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set results  $::env(RESULTS_DIR)

read_db $results/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne "fct_top"} {
  error "6_final.odb holds [$block getName], not fct_top"
}

# ==============================================================================
# Libraries of this corner only
# ==============================================================================

set cell_libraries [dict get {
  slow    WC_NLDM_LIB_FILES
  fast    BC_NLDM_LIB_FILES
  typical TC_NLDM_LIB_FILES
} $corner]
set pll_view [dict get {slow ss fast ff typical tt} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($cell_libraries) {
  read_liberty $library
}
read_liberty $::env(FLOW_ROOT_DIR)/views/pll/fct_pll_$pll_view.lib
read_liberty $::env(WORK_HOME)/partition/fct_port_$corner.lib

# ==============================================================================
# Constraints for the view
# ==============================================================================

# The functional SDC without the driving cell on the clock ports, which
# write_timing_model would otherwise add to every arc, and without port
# delays. The model sets its own, and the arcs are rewritten with a delay on
# each port against each of its clocks, which a budget against the core
# clock's reference register would refuse.
set stream [open $::env(FLOW_SDC_FUNC)]
set text [read $stream]
close $stream
set view_sdc {}
set clock_drive_removed 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_(input|output)_delay\s} $line]} continue
  if {[regexp {^\s*set_driving_cell\s.*\[all_inputs\]} $line]} {
    set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    incr clock_drive_removed
  }
  lappend view_sdc $line
}
if {$clock_drive_removed != 1} {
  error "expected one set_driving_cell on all inputs in $::env(FLOW_SDC_FUNC), found $clock_drive_removed"
}
set view_sdc_file $view_dir/fct_top_$corner.sdc
set stream [open $view_sdc_file w]
puts $stream [join $view_sdc "\n"]
close $stream

read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $view_sdc_file
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ==============================================================================
# Views
# ==============================================================================

set lib_file $view_dir/fct_top_$corner.lib
write_timing_model -library_name fct_top_$corner -cell_name fct_top $lib_file
# The chip reads the block's clock-to-output tables with the early factor
# that the integration notes give and the SDC's late factor
source $::env(FLOW_ROOT_DIR)/flow/common/view_arcs.tcl
derate_check_arcs $lib_file
if {![regexp -line {^set_timing_derate -late\s+([0-9.]+) -cell_delay$} $text -> late]} {
  error "no design-wide late factor in $::env(FLOW_SDC_FUNC)"
}
derate_output_arcs $lib_file $::env(VIEW_EARLY_DERATE) $late

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/fct_top.lef
}

# ==============================================================================
# Notch in the abstract
# ==============================================================================

# The abstract blocks each layer over the whole box, notch included. Each such
# rectangle is replaced by three that leave the notch free for the line framer.
if {$corner eq "slow"} {
  set die [dict get [json::json2dict [exec cat $::env(TOP_FLOORPLAN)]] die]
  lassign [lindex $die 1] notch_left
  lassign [lindex $die 2] - notch_top
  lassign [lindex $die 3] notch_right
  lassign [lindex $die 6] die_width die_height
  set whole "RECT  0 0 $die_width $die_height ;"

  set stream [open $view_dir/fct_top.lef]
  set lines [split [read $stream] "\n"]
  close $stream
  set edited {}
  set replaced 0
  foreach line $lines {
    if {[string trim $line] eq $whole} {
      lappend edited "     RECT  0 0 $notch_left $die_height ;"
      lappend edited "     RECT  $notch_right 0 $die_width $die_height ;"
      lappend edited "     RECT  $notch_left $notch_top $notch_right $die_height ;"
      incr replaced
    } else {
      lappend edited $line
    }
  }
  if {$replaced == 0} {
    error "no whole-die obstruction ($whole) found in fct_top.lef"
  }
  set stream [open $view_dir/fct_top.lef w]
  puts -nonewline $stream [join $edited "\n"]
  close $stream
  puts "fct_top.lef: notch ($notch_left to $notch_right, below $notch_top) freed on $replaced layers"
}

puts "fct_top $corner view written to $view_dir"
