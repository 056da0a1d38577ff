# ==============================================================================
# flow_checks.tcl : constraint, macro and supply checks on a stage database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set database $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set failures {}

# ==============================================================================
# Design and constraints
# ==============================================================================

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$database

# OpenSTA only warns about a pattern that matches nothing, so it is recorded here
set ::unmatched {}
if {[info commands ::sta::sta_warn_unchecked] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_unchecked
  proc ::sta::sta_warn {id message} {
    if {$id in {101 143 349 351 353 354 355 356 357 359 361 363 366}} {
      lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_unchecked $id $message
  }
}

# An exception from or to a pin that starts or ends no timing path is dropped
# by the timer with a warning from C++, which only the report output shows
sta::redirect_string_begin
set sdc_status [catch {read_sdc $sdc_file} sdc_error]
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {$sdc_status} {
  error "cannot read $sdc_file: $sdc_error"
}
source $::env(PLATFORM_DIR)/setRC.tcl

foreach message $::unmatched {
  lappend failures "constraint matches nothing: $message"
}
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-(1551|1554)\]} $line]} {
    lappend failures "constraint ignored by the timer: [string trim $line]"
  }
}

# ==============================================================================
# Constrained endpoints
# ==============================================================================

# No input or output delay, unclocked registers, unconstrained endpoints,
# loops and generated clocks, as check_setup reports them
set problems [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach problem $problems {
  set objects [lrange $problem 1 end]
  lappend failures "[lindex $problem 0] ([llength $objects]: [lrange $objects 0 4])"
}

# ==============================================================================
# Macros
# ==============================================================================

# A second mode on the same database needs only its constraints checked
set layout [expr {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT)}]

set block [ord::get_db_block]
set instances {}
set nets {}
if {$layout} {
  set instances [$block getInsts]
  set nets [$block getNets]
}
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]

set macros {}
foreach inst $instances {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]

  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }

  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }

  # Every signal pin on a track of its routing layer
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set track [$block findTrackGrid $layer]
    if {$track eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set positions [$track getGridY]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set positions [$track getGridX]
    }
    if {[lsearch -exact -integer -sorted $positions $centre] < 0} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    lappend failures "macro $name has $off_track signal pins off their tracks"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [lindex $macros $j]
    set a [$first getBBox]
    set b [$second getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) &&
        min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# ==============================================================================
# Supplies
# ==============================================================================

set unplaced 0
foreach inst $instances {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

foreach net $nets {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[llength [$net getBTerms]] == 0} {
    lappend failures "supply net [$net getName] has no block pin"
  }
  set options [expr {$unplaced > 0 ? "-floorplanning" : ""}]
  if {[catch {check_power_grid -net [$net getName] {*}$options} message]} {
    lappend failures "supply net [$net getName]: $message"
  }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts "flow checks on $database with [file tail $sdc_file]: [llength $macros] macros, $unplaced unplaced instances"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "[llength $failures] flow check(s) failed"
}
puts "flow checks passed"
