# ==============================================================================
# eco_dr37_finish.tcl : fill, chain report and results of the spacing ECO
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_route.odb 6_eco_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set added {}
foreach inst [$block getInsts] {
  if {[string match eco_dr37_* [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  utl::error FLW 953 "ECO: no added cells in 6_eco_route.odb"
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

foreach inst $added {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 948 "ECO: [$inst getName]/$supply is not connected"
    }
  }
}

# ==============================================================================
# Scan chain report
# ==============================================================================

# The segment's chain is found by walking back from its first scan input,
# through buffers and lockup latches, to the partition's scan input port
proc eco_chain_of {iterm} {
  for {set step 0} {$step < 100000} {incr step} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      utl::error FLW 949 "ECO: no driver on [$net getName] walking back the chain"
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {SI D A} {
      set next [$inst findITerm $pin]
      if {$next ne "NULL"} {
        break
      }
    }
    if {$next eq "NULL"} {
      utl::error FLW 950 "ECO: [$inst getName] has no input to follow"
    }
    set iterm $next
  }
  utl::error FLW 951 "ECO: the chain walk did not end"
}

set segment_chain [eco_chain_of [[$block findInst eco_dr37_count_0] findITerm SI]]
set segment_flops [llength [lsearch -all [lmap inst $added {[$inst getMaster] getName}] SDFH*]]

set stream [open $::env(ECO_SCAN_REPORT)]
set rows [split [string trimright [read $stream] "\n"] "\n"]
close $stream
set stream [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach row $rows {
  if {[regexp {^\s*(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)$} $row -> chain elements lockups first last]
      && $chain == $segment_chain} {
    set row [format "%5d  %8d  %7d  %s  %s" $chain [expr {$elements + $segment_flops}] $lockups $first $last]
  }
  puts $stream $row
}
close $stream
utl::info FLW 952 "ECO: $segment_flops scan flops added to chain $segment_chain"

# ==============================================================================
# Results
# ==============================================================================

# The chain report is written first, since the scan simulation refuses a
# report newer than its database
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef

foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_nets eco_dr37_below_low_next]
report_checks -path_delay min -to [get_cells eco_dr37_count_*] -group_path_count 6
