# ============================================================================
# handoff_common.tcl : settings and file checks of the hand-off sessions,
# sourced by handoff_sdc.tcl and handoff_readback.tcl
# ============================================================================

proc fail {message} {
    puts "HANDOFF-ERROR: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty: $path"
    }
    return $path
}
