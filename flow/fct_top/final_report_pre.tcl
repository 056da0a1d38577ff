# ==============================================================================
# final_report_pre.tcl : mesh resistance, obstructions and net names
# ==============================================================================

source [file join $::env(FLOW_ROOT_DIR) flow fct_top layer_rc.tcl]

# Notch obstructions kept
# OpenROAD reserves obstructions of its own over the outline's notch and
# refuses to delete them (ODB-1111), while the report deletes every obstruction
# before it writes the DEF. Those reserved ones are passed over; they lie
# outside the die.
if {[info commands ::final_report_destroy_obstruction] eq ""} {
  rename ::odb::dbObstruction_destroy ::final_report_destroy_obstruction
  proc ::odb::dbObstruction_destroy {obstruction} {
    if {![$obstruction isSystemReserved]} {
      ::final_report_destroy_obstruction $obstruction
    }
  }
}

# Net names
# The tree hooks name some buffers and their output nets alike (clock_far_0,
# lockup_clock_u_port1), which Verilator rejects in the written netlist. Those
# nets take a suffix before the netlist is written.
set final_block [ord::get_db_block]
set final_instances {}
foreach inst [$final_block getInsts] {
  dict set final_instances [$inst getName] 1
}
set final_renamed 0
foreach net [$final_block getNets] {
  set name [$net getName]
  if {[dict exists $final_instances $name]} {
    if {[$final_block findNet "${name}_net"] ne "NULL"} {
      error "net ${name}_net exists already"
    }
    $net rename "${name}_net"
    incr final_renamed
  }
}
utl::info FLW 920 "$final_renamed nets renamed that shared an instance's name."
