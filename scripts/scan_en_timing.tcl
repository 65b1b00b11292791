# scan_en's own setup and hold in shift, one corner a session, on the final
# database with its extracted parasitics.
# Run by 'make scan-en-timing' (tests/project/project.mk) for SS and FF; the
# figures go into the integration note with the run that made them.
foreach library $::env(SCAN_EN_LIBS) {
    read_liberty $library
}
read_db $::env(SCAN_EN_ODB)
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)

set delay $::env(SCAN_EN_DELAY)
set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
    error "scan_en_timing: no $delay path from scan_en"
}
set worst 1e30
foreach path_end $ends {
    set worst [expr {min($worst, [get_property $path_end slack])}]
}
report_checks -from [get_ports scan_en] -path_delay $delay -format full -digits 1
puts [format "scan_en_%s_slack_ps %.1f over %d endpoints" $delay $worst [llength $ends]]
