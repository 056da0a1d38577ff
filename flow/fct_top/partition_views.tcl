# ==============================================================================
# partition_views.tcl : fct_port abstract and Liberty for one corner
# ==============================================================================

set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set sdc_source $::env(VIEW_SDC)

# ==============================================================================
# Partition
# ==============================================================================

# A routed partition comes with its extracted parasitics, a placed one without
set spef_file [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "fct_port"} {
  error "[$::env(VIEW_ODB)] holds [$block getName], not fct_port"
}

# ==============================================================================
# Libraries of this corner only
# ==============================================================================

# One corner per session: with several corners loaded, every view gets the
# slow corner's clock-to-output
set cell_libraries [dict get {
  slow    WC_NLDM_LIB_FILES
  fast    BC_NLDM_LIB_FILES
  typical TC_NLDM_LIB_FILES
} $corner]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env($cell_libraries) {
  read_liberty $library
}

# The register files have a typical view only, used at every corner
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
foreach master $macro_masters {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$master.lib
}

# ==============================================================================
# Constraints for the view
# ==============================================================================

# The partition's own SDC without a driving cell on the clock port, which
# write_timing_model would otherwise add to every arc, and without case
# analysis, so that one view serves the functional and the shift mode
set stream [open $sdc_source]
set text [read $stream]
close $stream

set view_sdc {}
set clock_drive_removed 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_case_analysis} $line]} continue
  if {[regexp {^\s*set_driving_cell\s.*\[all_inputs\]} $line]} {
    set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
    incr clock_drive_removed
  }
  lappend view_sdc $line
}
if {$clock_drive_removed != 1} {
  error "expected one set_driving_cell on all inputs in $sdc_source, found $clock_drive_removed"
}

set view_sdc_file $view_dir/fct_port_$corner.sdc
set stream [open $view_sdc_file w]
puts $stream [join $view_sdc "\n"]
close $stream

# Behind a built tree the clock is propagated, so that every arc of the model
# carries the partition's own clock latency
if {$spef_file ne ""} {
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $view_sdc_file
  set_propagated_clock [all_clocks]
} else {
  read_sdc $view_sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Mean register clock latency behind the clock pin, which the spine's tree
# lines its own registers up with. The model's clock tree paths give only the
# earliest and the latest register. Late arrivals are taken at the slow
# corner and early ones at the fast, as the spine measures its own.
set latency_property [expr {$corner eq "fast" ? "arrival_min_rise" : "arrival_max_rise"}]
set latencies {}
foreach pin [all_registers -clock_pins] {
  lappend latencies [get_property $pin $latency_property]
}
set latencies [lsort -real $latencies]
set mean_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
set stream [open $view_dir/fct_port_$corner.latency w]
puts $stream [format "%.1f" $mean_latency]
close $stream
puts [format "fct_port $corner register clock latency: %.1f ps mean, %.1f to %.1f ps" \
  $mean_latency [lindex $latencies 0] [lindex $latencies end]]

# ==============================================================================
# Views
# ==============================================================================

# The model would otherwise carry the clock's source latency
set_clock_latency -source 0 [all_clocks]

set lib_file $view_dir/fct_port_$corner.lib
write_timing_model -library_name fct_port_$corner -cell_name fct_port $lib_file

# Outputs tied to a constant inside (scan outputs before their chains are
# stitched) get no arc in the model, so the top would see them as unconstrained
# endpoints; the view gives them their constant as a function instead
set constants {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^TIE(HI|LO)} [$master getName] -> level]} {
      dict set constants [$bterm getName] [expr {$level eq "HI" ? 1 : 0}]
    }
  }
}

set stream [open $lib_file]
set text [read $stream]
close $stream
dict for {name value} $constants {
  set header "pin(\"$name\") \{\n      direction : output;\n"
  if {[string first $header $text] < 0} {
    error "no output pin $name in $lib_file"
  }
  set text [string map [list $header "$header      function : \"$value\";\n"] $text]
}
set stream [open $lib_file w]
puts -nonewline $stream $text
close $stream
puts "constant outputs in the view: [dict keys $constants]"

# The clock-to-output tables are written for the derates that the top's SDC
# gives the partition's views, the same in both modes
source $::env(FLOW_ROOT_DIR)/flow/common/view_arcs.tcl
derate_check_arcs $lib_file

set reading_derates {}
foreach mode {func shift} {
  set stream [open $::env(FLOW_ROOT_DIR)/constraints/fct_top.$mode.sdc]
  set top_sdc [read $stream]
  close $stream
  if {![regexp {set_timing_derate -early ([0-9.]+) -cell_delay \$partition_views} $top_sdc -> early] ||
      ![regexp -line {^set_timing_derate -late\s+([0-9.]+) -cell_delay$} $top_sdc -> late]} {
    error "fct_top.$mode.sdc gives the partition's views no early factor or the design no late factor"
  }
  lappend reading_derates [list $early $late]
}
if {[lindex $reading_derates 0] ne [lindex $reading_derates 1]} {
  error "the top's modes derate the partition's views differently: $reading_derates"
}
derate_output_arcs $lib_file {*}[lindex $reading_derates 0]

if {$corner eq "slow"} {
  set lef_file $view_dir/fct_port.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # A placed partition's shapes stop at its core, but once routed it uses its
  # margins too, so its routing layers are blocked over the whole footprint
  set stream [open $lef_file]
  set lines [split [read $stream] "\n"]
  close $stream

  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set footprint [format "RECT 0 0 %g %g ;" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer M6] getRoutingLevel]} {
      lappend routing_layers [$layer getName]
    }
  }

  set blocked 0
  set in_obstruction 0
  set layer ""
  set result {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    }
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$in_obstruction && $layer in $routing_layers && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$footprint"
      incr blocked
    }
    lappend result $line
  }
  if {$blocked == 0} {
    error "no routing obstruction found in $lef_file"
  }

  set stream [open $lef_file w]
  puts -nonewline $stream [join $result "\n"]
  close $stream
}

puts "fct_port $corner view written to $view_dir"
