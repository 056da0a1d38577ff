# ==============================================================================
# ci_legalize.tcl : legal copy of the global placement for CI
# ==============================================================================

# The keep-out check needs cells on legal sites, which global placement alone
# does not give. Only the legalizer runs, on a copy, so that the checks on the
# global placement itself are unaffected.
read_db $::env(RESULTS_DIR)/$::env(LEGALIZE_INPUT)

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

set violations [check_placement -verbose]
if {$violations > 0} {
  error "$violations placement violations after legalization"
}

write_db $::env(RESULTS_DIR)/$::env(LEGALIZE_OUTPUT)
