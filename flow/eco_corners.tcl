# Three-corner session on the routed database for the hold ECO
# (flow/eco_hold.tcl).
# The flow's other sessions load the slow and fast corners. Sign-off reads
# hold at the typical corner too, and run r15 had its worst figure there.
# Each corner reads the SPEF on its own, so that no corner takes another's
# parasitics.

proc eco_corners_load {spef} {
    define_corners slow typical fast
    foreach library $::env(SLOW_LIB_FILES) {
        read_liberty -corner slow $library
        read_liberty -corner typical [string map {_SS_ _TT_} $library]
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }
    read_db $::env(RESULTS_DIR)/5_route.odb
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
    }

    # The flow's copy of the constraints (5_route.sdc) keeps the port
    # delays' reference register that the clock tree stage picked on its
    # estimates, which read the ingress inputs up to 22 ps earlier at the
    # fast corner than sign-off. The constraints are read again here, after
    # the parasitics, so that they pick it as sign-off does.
    set ::clock_tree_built 1
    source $::env(PROJECT_ROOT)/constraints/func.sdc
    if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
        set_dont_use $::env(DONT_USE_CELLS)
    }
}

# one path for each path group
proc eco_worst_slack {delay corner} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# worst setup and hold at each corner, and the worst setup of all
proc eco_slack_summary {label} {
    set text "$label:"
    set setup 1e9
    foreach corner {slow typical fast} {
        set corner_setup [eco_worst_slack max $corner]
        set setup [expr {min($setup, $corner_setup)}]
        append text [format " %s setup %+.2f hold %+.2f" $corner $corner_setup [eco_worst_slack min $corner]]
    }
    puts $text
    return $setup
}
