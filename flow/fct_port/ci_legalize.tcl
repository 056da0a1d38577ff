# ==============================================================================
# ci_legalize.tcl : legal copy of the global placement for CI
# ==============================================================================

# The legalizer alone runs, with the flow's padding, and writes a copy, so the
# placement that the other checks read stays as global placement left it
read_db $::env(RESULTS_DIR)/$::env(LEGALIZE_INPUT)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

set violations [check_placement -verbose]
if {$violations ne "" && $violations > 0} {
  error "$violations placement violations after legalization"
}

write_db $::env(RESULTS_DIR)/$::env(LEGALIZE_OUTPUT)
