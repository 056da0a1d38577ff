# ==============================================================================
# save_layout.tcl : small picture of a stage database
# ==============================================================================

read_db $::env(RESULTS_DIR)/$::env(LAYOUT_ODB)

# The supply grid would hide the cells, and save_image takes a single display
# option, so the grid is dropped in this session only
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

save_image -width $::env(LAYOUT_WIDTH) -display_option {{Heat Maps/Placement Density} true} $::env(LAYOUT_IMAGE)
