# Timing ECO on the routed database, run through the flow's 'run' target
# with RUN_SCRIPT. It must run with the C library's allocator: under
# jemalloc, OpenROAD stopped on signal 11 in insert_buffer and in the
# router's wire reader.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

# Both corners read one SPEF, once each, so that the fast corner does not
# take the slow corner's parasitics.
proc eco_parasitics {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
    }
}

proc eco_report {label} {
    puts "$label:"
    set_case_analysis 0 [get_ports scan_en]
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    unset_case_analysis [get_ports scan_en]
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
    puts "max slew violations: [sta::max_slew_violation_count]"
    puts "max capacitance violations: [sta::max_capacitance_violation_count]"
}

eco_parasitics eco_before
eco_report "before the ECO"

# placement before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# scan enable leaf nets
# The enable's leaf nets reach up to 112 flip-flops over a few tens of
# microns, and their routed resistance took the far SE pins to 385 ps
# against the Liberty limit of 320 ps, with 50 ps at the driver. Each leaf
# net with a load over 280 ps is split into groups of at most 24
# neighbouring loads, each behind a buffer of its own.
proc eco_enable_nets {net} {
    set nets [list $net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match BUF* [get_property $cell ref_name]]} {
            set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
            if {$output ne ""} {
                lappend nets {*}[eco_enable_nets $output]
            }
        }
    }
    return $nets
}

# loads of a net as {pin x y}, and the worst slew among them
proc eco_loads {net} {
    set loads {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        lappend loads [list [get_full_name $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
    list $loads $worst
}

proc eco_groups {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [eco_groups [lrange $sorted $half end] $limit]
}

set splits {}
foreach net [eco_enable_nets [get_nets scan_en]] {
    lassign [eco_loads $net] loads worst
    if {$worst > 280.0 && [llength $loads] > 24} {
        lappend splits [list [get_full_name $net] BUFx4f_ASAP7_75t_L eco_scan_en [eco_groups $loads 24]]
        puts "eco: scan enable net [get_full_name $net], [llength $loads] loads, worst slew [format %.1f $worst] ps"
    }
}

# clock leaf nets
# A few leaf nets of the register tree span up to 94 um, so their far clock
# pins reached 81 ps at the slow corner and 75 ps at the typical one,
# against sign-off's 60 ps there. Each leaf net with a clock pin over 55 ps
# at the slow corner is split in two by location, each half behind a
# buffer of the tree's own type.
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 55.0} {
        dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
    }
}
foreach name [dict keys $leaves] {
    lassign [eco_loads [get_nets $name]] loads worst
    if {[llength $loads] > 1} {
        set half [expr {([llength $loads] + 1) / 2}]
        lappend splits [list $name $::env(CTS_BUF_LIST) eco_clock [eco_groups $loads $half]]
        puts "eco: clock leaf $name, [llength $loads] loads, worst slew [format %.1f $worst] ps"
    }
}

# Every net is read before the first buffer goes in, and each split net
# loses its wires first. Buffers inserted on routed nets left wires that
# stopped OpenROAD on signal 11 (in dbWireDecoder) a few nets later.
foreach split $splits {
    lassign $split net_name master name groups
    set wire [[sta::sta_to_db_net [get_nets $net_name]] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $master -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
            -location [list $x $y] -buffer_name ${name}_buffer -net_name $name
    }
}
puts "eco: [llength $splits] nets split"

# repair
# Setup is repaired as sign-off's func mode sees it, with scan_en held at 0,
# because the shift paths run at 10 ns there. Hold is repaired with the
# enable free, so that shift paths are covered too.
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells move in legalization. The rest are locked
# for it, so that their wires stay as routed.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or changed cells"

# Nets on a new, moved or resized cell are routed again from scratch.
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental

set route_args [list -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect

eco_parasitics eco_after
eco_report "after the ECO"

orfs_write_db $results/5_route.odb
