# Worst hold paths of a database at SS, TT and FF in the func mode, on
# extracted parasitics (SPEF) or on the global route's estimate (GLOBAL_ROUTE).
# Each row gives the launch clock, the data arrival and the required time,
# so that two databases can be compared endpoint by endpoint (ENDPOINTS).

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 200}]

define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {family date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_$date
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_32x46.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
source $root/constraints/func.sdc

# parasitics
if {[info exists ::env(SPEF)]} {
    foreach corner {SS TT FF} {
        read_spef -corner $corner $::env(SPEF)
    }
    set source "extracted"
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
    source $platform/setRC.tcl
    source $root/flow/pre_grt.tcl
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
    set source "global route"
} else {
    error "hold_paths: give SPEF or GLOBAL_ROUTE"
}

proc path_row {corner path_end} {
    set points [get_property $path_end points]
    set first [lindex $points 0]
    set last [lindex $points end]
    set launch [get_property $first arrival]
    set arrival [get_property $last arrival]
    set slack [get_property $path_end slack]
    set required [expr {$arrival - $slack}]
    return [format "%s %8.2f %8.2f %8.2f %8.2f %s %s" $corner $slack $launch $arrival $required \
        [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $first pin]]]
}

puts "hold_paths: $source, columns: corner slack launch_clock data_arrival required endpoint launch_pin"
foreach corner {SS TT FF} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -scenes $corner] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    puts "hold_paths: worst $corner [format %.2f $worst]"
    if {[info exists ::env(ENDPOINTS)]} {
        set stream [open $::env(ENDPOINTS)]
        set names [lsort -unique [split [string trim [read $stream]] "\n"]]
        close $stream
        foreach name $names {
            foreach path_end [find_timing_paths -path_delay min -scenes $corner -to [get_pins $name]] {
                puts "row [path_row $corner $path_end]"
            }
        }
    } else {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
            puts "row [path_row $corner $path_end]"
        }
    }
}

# full paths of the three worst endpoints at each corner
foreach corner {SS TT FF} {
    report_checks -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap} -digits 2
}
