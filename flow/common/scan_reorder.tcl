# ==============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf after the tree
# ==============================================================================
# Chains are stitched by location before the tree exists, so neighbours on a
# chain often sit on different leaves, and the skew between leaves then needs
# hold cells on the scan inputs. Each chain keeps its flip-flops and its ends,
# and its inner flip-flops are regrouped so that those on one leaf follow each
# other, in their stitched order.

set reorder_block  [ord::get_db_block]
set reorder_chains $::env(SCAN_CHAINS)

proc reorder_scan_input {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst getFirstOutput] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return "NULL"
}

set reorder_report [open $::env(REPORTS_DIR)/scan_reorder.txt w]
puts $reorder_report "chain  elements  leaves  breaks before  breaks after"

for {set chain 0} {$chain < $reorder_chains} {incr chain} {

  # The chain as stitched
  set net [[$reorder_block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set inst [reorder_scan_input $net]
    if {$inst eq "NULL"} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $flops] < 3} {
    error "scan chain $chain has [llength $flops] flip-flops"
  }

  # Inner flip-flops grouped by leaf, groups in order of first appearance
  set groups {}
  set breaks_before 0
  set previous ""
  foreach inst [lrange $flops 1 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr breaks_before
    }
    set previous $leaf
  }
  set order [list [lindex $flops 0]]
  dict for {leaf members} $groups {
    lappend order {*}$members
  }
  lappend order [lindex $flops end]

  # Scan inputs rewired in the new order
  for {set index 1} {$index < [llength $order]} {incr index} {
    set inst [lindex $order $index]
    set source [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne $source} {
      $scan_input disconnect
      $scan_input connect $source
    }
  }

  puts $reorder_report [format "%5d  %8d  %6d  %13d  %12d" $chain [llength $flops] [dict size $groups] \
    $breaks_before [expr {[dict size $groups] - 1}]]
}

close $reorder_report

# Buffers that only fed a scan input before the rewiring
set removed 1
set dangling 0
while {$removed > 0} {
  set removed 0
  foreach inst [$reorder_block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set out [[$inst getFirstOutput] getNet]
    if {$out ne "NULL" && [llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
      incr dangling
    }
  }
}
utl::info FLW 906 "$dangling buffers left without loads by the rewiring removed."
utl::info FLW 905 "Scan chains regrouped by clock leaf, see $::env(REPORTS_DIR)/scan_reorder.txt."
