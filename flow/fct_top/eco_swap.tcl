# ==============================================================================
# eco_swap.tcl : the flat hold and setup swaps applied to the routed top
# ==============================================================================

# The list comes from scripts/top_hold_swap.sh, which finds the swaps on
# both levels timed flat. Each line names a spine cell and the flavour of the
# same cell that it takes, and "setup" after a setup swap; footprint and pins are the same, so the routed
# wires stay as they are and only the GDS is written again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

set handle [open $::env(ECO_SWAP_LIST) r]
set count 0
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {!([llength $line] == 2 || ([llength $line] == 3 && [lindex $line 2] eq "setup"))} {
    utl::error FLW 931 "swap list line cannot be read: '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 932 "swap list names $name, which is not in the top"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 933 "swap list names master $master_name, which is not loaded"
  }
  set old [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $old -> old_stem] ||
      ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> new_stem] || $old_stem ne $new_stem} {
    utl::error FLW 934 "$name: $old and $master_name are not flavours of one cell"
  }
  if {$old eq $master_name} {
    continue
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 935 "$name: $old cannot be swapped to $master_name"
  }
  utl::info FLW 936 "ECO swap: $name $old -> $master_name"
  incr count
}
close $handle
utl::info FLW 937 "ECO swap: $count cells swapped"

check_placement

write_db $::env(ECO_RESULTS)/6_final.odb
write_def $::env(ECO_RESULTS)/6_final.def
write_verilog $::env(ECO_RESULTS)/6_final.v -remove_cells [find_physical_only_masters]
