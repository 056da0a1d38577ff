# ==============================================================================
# view_arcs.tcl : a view's arcs rewritten from derated timing
# ==============================================================================

# write_timing_model times every arc without the SDC's timing derates. Each
# setup and hold arc, and each clock-to-output table, is written again here
# from this session's derated timing, with every arc pin at its clock's edge
# and no uncertainty, as the model assumes.

# Pin groups of one direction, from the direction line to the next pin
proc view_pin_spans {text direction} {
  set spans {}
  set position 0
  set pattern [string map [list DIRECTION $direction] {pin\("([^"]+)"\) \{\n\s*direction : DIRECTION;}]
  while {[regexp -start $position -indices $pattern $text match name]} {
    set start [expr {[lindex $match 1] + 1}]
    set end [string first "\n    pin(" $text $start]
    if {$end < 0} {
      set end [string length $text]
    }
    lappend spans [string range $text {*}$name] $start $end
    set position $end
  }
  return $spans
}

proc view_clock_of_port {port} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        lappend found $clock
      }
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] clocks on $port"
  }
  return [lindex $found 0]
}

# Worst slack in ps of the paths from or to one port at one edge, captured by
# the given clock. A port may have arcs to several clocks, one path group each.
proc view_worst_slack {option port check clock} {
  set worst ""
  foreach path_end [find_timing_paths $option [get_ports $port] -path_delay $check \
                      -group_path_count 1 -endpoint_path_count 1] {
    if {[$path_end is_path_delay] || [$path_end target_clk] ne $clock} {
      continue
    }
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A port's first delay replaces those of the SDC, which unset_input_delay
# leaves where they name a reference pin; a second clock's is added to it
proc view_port_delay {direction pin clock} {
  set key "$direction $pin"
  if {[info exists ::view_delay_set($key)]} {
    set_${direction}_delay 0 -clock $clock -add_delay [get_ports $pin]
  } else {
    set_${direction}_delay 0 -clock $clock [get_ports $pin]
    set ::view_delay_set($key) 1
  }
}

proc view_read {lib_file} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  return $text
}

proc view_write {lib_file text} {
  set stream [open $lib_file w]
  puts -nonewline $stream $text
  close $stream
}

# ==============================================================================
# Setup and hold
# ==============================================================================

# A level that reads the view derates no check, so each check carries the
# block's derated data and clock paths itself
proc derate_check_arcs {lib_file} {
  set text [view_read $lib_file]
  set arc_pattern {timing\(\) \{\n\s*related_pin : "([^"]+)";\n\s*timing_type : (\w+);\n((?:\s*(?:rise|fall)_constraint\(scalar\) \{\n\s*values\("[^"]+"\);\n\s*\}\n)+)\s*\}}
  set value_pattern {(rise|fall)_constraint\(scalar\) \{\n\s*values\("([^"]+)"\);}

  set arcs {}
  foreach {pin start end} [view_pin_spans $text input] {
    foreach {group clock_pin type constraints} [regexp -all -inline $arc_pattern [string range $text $start $end]] {
      if {$type ni {setup_rising hold_rising}} {
        error "$lib_file: $pin has a $type arc, which is not rewritten"
      }
      set edges {}
      foreach {whole edge value} [regexp -all -inline $value_pattern $constraints] {
        lappend edges $edge
      }
      lappend arcs [list $pin $clock_pin $type $edges]
    }
  }

  # Checks of any other form would keep their underated figures
  set written [regexp -all {timing_type : (setup|hold|recovery|removal)_} $text]
  if {$written != [llength $arcs]} {
    error "$lib_file: [llength $arcs] of $written setup and hold groups could be read"
  }
  if {$written == 0} {
    return
  }

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  unset_input_delay [all_inputs -no_clocks]
  unset_output_delay [all_outputs]
  array unset ::view_delay_set
  foreach arc $arcs {
    lassign $arc pin clock_pin
    view_port_delay input $pin [view_clock_of_port $clock_pin]
  }

  # Setup is the period less the worst slack, hold the worst slack negated
  set figures {}
  set kept {}
  foreach arc $arcs {
    lassign $arc pin clock_pin type edges
    set clock [view_clock_of_port $clock_pin]
    set period [get_property $clock period]
    foreach edge $edges {
      set check [expr {$type eq "setup_rising" ? "max" : "min"}]
      set slack [view_worst_slack -${edge}_from $pin $check $clock]

      # A path under a maximum delay of its own (the reset ports) has no
      # capturing clock, so its arc keeps the model's figure
      if {$slack eq ""} {
        lappend kept "$pin $clock_pin $type $edge"
        continue
      }
      set figure [expr {$check eq "max" ? $period - $slack : -$slack}]
      dict set figures "$pin $clock_pin $type $edge" $figure
    }
  }

  set result {}
  set position 0
  set largest 0.0
  foreach {pin start end} [view_pin_spans $text input] {
    append result [string range $text $position [expr {$start - 1}]]
    set body [string range $text $start [expr {$end - 1}]]
    foreach {group clock_pin type constraints} [regexp -all -inline $arc_pattern $body] {
      set replacement $group
      foreach {whole edge value} [regexp -all -inline $value_pattern $constraints] {
        if {![dict exists $figures "$pin $clock_pin $type $edge"]} continue
        set figure [dict get $figures "$pin $clock_pin $type $edge"]
        set largest [expr {max($largest, $figure - $value)}]
        set written [string map [list "values(\"$value\")" [format {values("%.5f")} $figure]] $whole]
        set replacement [string map [list $whole $written] $replacement]
      }
      set body [string map [list $group $replacement] $body]
    }
    append result $body
    set position $end
  }
  append result [string range $text $position end]

  view_write $lib_file $result
  puts [format "%s: %d setup and hold arcs derated, largest increase %.1f ps" \
          [file tail $lib_file] [llength $arcs] $largest]
  if {[llength $kept] > 0} {
    puts "[file tail $lib_file]: [llength $kept] arc edges under a maximum delay kept as written: $kept"
  }
}

# ==============================================================================
# Clock to output
# ==============================================================================

# The reading level derates the view's delay arcs as it does a cell's, with
# the factors given here. Each table entry is the block's derated latest
# clock-to-output at that load, divided by the late factor, and no more than
# its derated earliest divided by the early factor.
proc derate_output_arcs {lib_file early late} {
  set text [view_read $lib_file]
  set arc_pattern {timing\(\) \{\n\s*related_pin : "([^"]+)";\n\s*timing_type : rising_edge;\n(?:[^{}]*\{[^{}]*\}\n)*?\s*\}}
  set table_pattern {(cell_rise|cell_fall)\(\w+\) \{\n\s*index_1\("([^"]+)"\);\n\s*values\("([^"]+)"\);}

  set arcs {}
  set clock_outputs {}
  foreach {pin start end} [view_pin_spans $text output] {
    set body [string range $text $start $end]
    foreach {group clock_pin} [regexp -all -inline $arc_pattern $body] {
      if {$clock_pin eq $pin} {
        lappend clock_outputs $pin
        continue
      }
      if {![regexp {^\s*capacitance : ([0-9.]+);} $body -> capacitance]} {
        error "$lib_file: $pin has no capacitance"
      }
      set edges {}
      set loads ""
      foreach {table kind index values} [regexp -all -inline $table_pattern $group] {
        lappend edges [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
        set index [string map {" " ""} $index]
        if {$loads eq ""} {
          set loads $index
        } elseif {$index ne $loads} {
          error "$lib_file: $pin has tables at loads $index and at $loads"
        }
      }

      # Each arc's tables have loads of their own, timed and halfway between
      set table_loads [split $loads ","]
      set timed_loads {}
      foreach load $table_loads next [lrange $table_loads 1 end] {
        lappend timed_loads $load
        if {$next ne ""} {
          lappend timed_loads [expr {($load + $next) / 2.0}]
        }
      }
      if {[info exists point_count] && [llength $timed_loads] != $point_count} {
        error "$lib_file: $pin has [llength $table_loads] loads in its tables, unlike the other outputs"
      }
      set point_count [llength $timed_loads]
      lappend arcs [list $pin $clock_pin $capacitance $edges $timed_loads]
    }
  }

  # A forwarded clock's arcs to itself describe the clock, not data
  set written [regexp -all {timing_type : rising_edge} $text]
  set falling [regexp -all {timing_type : falling_edge} $text]
  if {$falling > [llength $clock_outputs]} {
    error "$lib_file: $falling falling-edge groups, which are not rewritten"
  }
  if {$written != [llength $arcs] + [llength $clock_outputs]} {
    error "$lib_file: [llength $arcs] of $written clock-to-output groups could be read"
  }
  if {$written == 0} {
    return
  }

  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  unset_input_delay [all_inputs -no_clocks]
  unset_output_delay [all_outputs]
  array unset ::view_delay_set
  foreach arc $arcs {
    lassign $arc pin clock_pin
    view_port_delay output $pin [view_clock_of_port $clock_pin]
  }

  # Latest and earliest clock to output at each load of the tables and halfway
  # between. A table is read at the load outside plus the pin's capacitance,
  # which is the block's own wire, so each entry is timed with that much less
  # outside.
  set latest {}
  set earliest {}
  set timed_by_key {}
  for {set point 0} {$point < $point_count} {incr point} {
    foreach arc $arcs {
      lassign $arc pin clock_pin capacitance edges timed_loads
      set_load [expr {max(0.0, [lindex $timed_loads $point] - $capacitance)}] [get_ports $pin]
    }
    foreach arc $arcs {
      lassign $arc pin clock_pin capacitance edges
      set clock [view_clock_of_port $clock_pin]
      set period [get_property $clock period]
      foreach edge $edges {
        dict set timed_by_key "$pin $clock_pin $edge" $timed_loads
        set late_slack [view_worst_slack -${edge}_to $pin max $clock]
        set early_slack [view_worst_slack -${edge}_to $pin min $clock]
        if {$late_slack eq "" || $early_slack eq ""} {
          error "$lib_file: no path to $pin ($edge) captured at $clock_pin for its clock-to-output arc"
        }
        dict lappend latest "$pin $clock_pin $edge" [expr {$period - $late_slack}]
        dict lappend earliest "$pin $clock_pin $edge" $early_slack
      }
    }
  }

  # Each entry is the latest over the late factor. Where the table's straight
  # line falls short of the latest halfway, both ends are raised by a quarter
  # more than the shortfall, since the curve bends between the loads.
  set figures {}
  set tightest ""
  set limited 0
  set worst_over 0.0
  dict for {key times} $latest {
    set entries {}
    foreach {point half} $times {
      lappend entries [expr {$point / $late}]
    }
    set raised $entries
    for {set k 0} {$k < [llength $entries] - 1} {incr k} {
      set line [expr {([lindex $entries $k] + [lindex $entries [expr {$k + 1}]]) / 2.0}]
      set shortfall [expr {1.25 * ([lindex $times [expr {2 * $k + 1}]] / $late - $line)}]
      if {$shortfall > 0} {
        foreach j [list $k [expr {$k + 1}]] {
          lset raised $j [expr {max([lindex $raised $j], [lindex $entries $j] + $shortfall)}]
        }
      }
    }

    # The early factor that would keep every entry and halfway point at or
    # under the block's earliest path
    set shortest [dict get $earliest $key]
    set timed_loads [dict get $timed_by_key $key]
    for {set k 0} {$k < [llength $timed_loads]} {incr k} {
      set allowed [expr {[lindex $shortest $k] / [view_table_point $raised $k]}]
      if {$tightest eq "" || $allowed < [lindex $tightest 0]} {
        set tightest [list $allowed [lindex $key 0] [lindex $key 2] [lindex $timed_loads $k]]
      }
    }

    # Where the factor does not, the entries come down to the earliest path,
    # which leaves the latest one over the table, so that the hold side is
    # never optimistic and the comparison with flat timing shows the setup side
    for {set k 0} {$k < [llength $timed_loads]} {incr k} {
      set excess [expr {[view_table_point $raised $k] - [lindex $shortest $k] / $early}]
      if {$excess > 0} {
        foreach j [lsort -unique [list [expr {$k / 2}] [expr {($k + 1) / 2}]]] {
          lset raised $j [expr {[lindex $raised $j] - $excess}]
        }
        incr limited
      }
    }
    for {set k 0} {$k < [llength $timed_loads]} {incr k} {
      set over [expr {[lindex $times $k] - $late * [view_table_point $raised $k]}]
      set worst_over [expr {max($worst_over, $over)}]
    }
    dict set figures $key $raised
  }

  set result {}
  set position 0
  foreach {pin start end} [view_pin_spans $text output] {
    append result [string range $text $position [expr {$start - 1}]]
    set body [string range $text $start [expr {$end - 1}]]
    foreach {group clock_pin} [regexp -all -inline $arc_pattern $body] {
      if {$clock_pin eq $pin} continue
      set replacement $group
      foreach {table kind index values} [regexp -all -inline $table_pattern $group] {
        set edge [expr {$kind eq "cell_rise" ? "rise" : "fall"}]
        set entries {}
        foreach figure [dict get $figures "$pin $clock_pin $edge"] {
          lappend entries [format %.5f $figure]
        }
        set replacement [string map [list "values(\"$values\")" "values(\"[join $entries ,]\")"] $replacement]
      }
      set body [string map [list $group $replacement] $body]
    }
    append result $body
    set position $end
  }
  append result [string range $text $position end]

  # The library's comment records the factors for the reading level
  set comment {comment                        : "";}
  if {[string first $comment $result] < 0} {
    error "$lib_file: no empty library comment to record the derates in"
  }
  set result [string map [list $comment [format {comment                        : "clock to output for timing derates early %.3f late %.3f";} $early $late]] $result]

  view_write $lib_file $result
  lassign $tightest allowed pin edge load
  puts [format "%s: %d clock-to-output arcs derated for factors %.3f and %.3f; early factor allowed %.3f (%s %s at %s fF)" \
          [file tail $lib_file] [llength $arcs] $early $late $allowed $pin $edge $load]
  if {$limited > 0} {
    puts [format "%s: %d table points brought down to the earliest path, latest path up to %.1f ps over them" \
            [file tail $lib_file] $limited $worst_over]
  }
}

# A table's figure at timed load k: an entry, or halfway between two
proc view_table_point {entries k} {
  if {$k % 2 == 0} {
    return [lindex $entries [expr {$k / 2}]]
  }
  return [expr {([lindex $entries [expr {$k / 2}]] + [lindex $entries [expr {$k / 2 + 1}]]) / 2.0}]
}
