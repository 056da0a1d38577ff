# ==============================================================================
# cts_pre.tcl : clock wire estimate and macro clock pins before the tree
# ==============================================================================

# Clock nets route on M5, whose resistance is well below the platform's default
# estimate
set_wire_rc -clock -layer M5

# Register file clock pins off the tree
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the registers that they talk to, so they join the register tree once
# it is built.
set ::cts_macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$inst getName]/$pin has no clock"
    }
    lappend ::cts_macro_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 903 "[llength $::cts_macro_pins] register file clock pins held off the tree."
