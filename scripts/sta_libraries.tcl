# ============================================================================
# sta_libraries.tcl : the Liberty files of one corner for OpenSTA sessions
# ============================================================================

# sta_libraries PROJECT CORNER: standard cells first, so that a session's units
# are their ps and fF, as the SDC expects; then the PLL's view and the
# register files' typical views, which serve every corner
proc sta_libraries {project corner} {
    set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set cell_groups {
        AO      211120.lib.gz
        INVBUF  220122.lib.gz
        OA      211120.lib.gz
        SEQ     220123.lib
        SIMPLE  211120.lib.gz
    }
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        dict for {group stamp} $cell_groups {
            lappend libraries $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$stamp
        }
    }
    lappend libraries $project/views/pll/fct_pll_[string tolower $corner].lib
    lappend libraries $library_dir/fakeregfile_128x64.lib
    lappend libraries $library_dir/fakeregfile_64x64.lib
    return $libraries
}
