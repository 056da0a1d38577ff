# ==============================================================================
# final_report_pre.tcl : mesh resistance and notch obstructions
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
