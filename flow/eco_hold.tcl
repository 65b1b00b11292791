# Hold ECO on the routed database, after flow/eco.tcl and flow/eco_clock.tcl
# (eco in flow/flow.mk), in a session without the router.
# Repair after the tree and at global route holds a 15 ps margin on the
# flow's estimates, and run r15 kept only +1.4 ps of it on extracted
# parasitics (runs/r16). Flat timing of a top level reads hold inside a block
# 4 to 6 ps worse than the block alone, so the block keeps hold_margin here,
# on the extraction, at the slow, typical and fast corners together.
# Each endpoint under the margin gets one cell of its worst hold path swapped
# to a slower threshold voltage (SL to L, L to R), the launching flip-flop
# included. The R, L and SL flavours share footprint and pins, so no wire
# changes and the extraction stays exact. Hold buffers were tried first
# (runs/r16): the detailed routing of 291 of them on run r15's database went
# over the whole die again, reached 46 GB halfway through its first pass and
# was stopped.
# A cell is swapped only where every path through its output keeps
# setup_keep of setup slack, and a flip-flop only where its own inputs keep
# the margin and flop_hold_cost more, since an R flip-flop needs up to 2 ps
# more hold at its scan input than an L one.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set setup_keep [expr {[info exists ::env(ECO_HOLD_SETUP_KEEP)] ? $::env(ECO_HOLD_SETUP_KEEP) : 40}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
set flop_hold_cost 3

source $::env(PROJECT_ROOT)/flow/eco_corners.tcl
eco_corners_load $::env(RESULTS_DIR)/5_4_eco.spef

set block [ord::get_db_block]
set setup_before [eco_slack_summary "eco_hold: before"]

# the slower flavour of a cell's master, or nothing
proc slower_master {inst} {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] == 0
        && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] == 0} {
        return ""
    }
    set master [[ord::get_db] findMaster $slower]
    return [expr {$master eq "NULL" ? "" : $master}]
}

# worst hold slack at the data inputs of a flip-flop
proc input_hold {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e20} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# The cell on the path with the most setup slack at its output, among those
# that can go slower and keep setup_keep.
proc hold_candidate {pin_names swapped} {
    global setup_keep hold_margin flop_hold_cost
    set best ""
    set best_setup -1e9
    foreach pin_name $pin_names {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq "" || [get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $swapped [$inst getName]] || [slower_master $inst] eq ""} {
            continue
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_keep || $setup <= $best_setup} {
            continue
        }
        if {[regexp {^(SDF|DFF)} [get_property $cell ref_name]]
            && [input_hold $cell] < $hold_margin + $flop_hold_cost} {
            continue
        }
        set best $inst
        set best_setup $setup
    }
    return $best
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set swapped {}
set left {}
for {set round 1} {$round <= 6} {incr round} {
    # A path end does not survive a new search of the timing graph, which a
    # slack query can start, so each path is read out first.
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_margin] {
        set pin_names {}
        foreach point [get_property $path_end points] {
            lappend pin_names [get_full_name [get_property $point pin]]
        }
        lappend ends [list [get_full_name [get_property $path_end endpoint]] \
            [get_property $path_end slack] $pin_names]
    }
    set changes {}
    set left {}
    foreach end $ends {
        lassign $end endpoint slack pin_names
        set inst [hold_candidate $pin_names $swapped]
        if {$inst eq ""} {
            lappend left [format "%s %.2f" $endpoint $slack]
            continue
        }
        dict set changes [$inst getName] $inst
        dict set swapped [$inst getName] 1
    }
    # The swaps wait until every endpoint of the round has its cell.
    dict for {name inst} $changes {
        set master [slower_master $inst]
        puts "eco_hold: $name [[$inst getMaster] getName] -> [$master getName]"
        $inst swapMaster $master
    }
    puts "eco_hold: round $round, [llength $ends] endpoints under $hold_margin ps, [dict size $changes] cells swapped"
    if {[dict size $changes] == 0} {
        break
    }
}
foreach row $left {
    puts "eco_hold: left under the margin: $row"
}

# Nothing may be added, removed or changed in footprint, and the nets of the
# swapped cells keep their wires.
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend faults "$name was added"
        continue
    }
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        if {![dict exists $swapped $name]} {
            lappend faults "$name changed master outside the hold swaps"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
                lappend faults "net [$net getName] of $name has no wires"
            }
        }
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    lappend faults "$name was removed"
}
if {[llength $faults] > 0} {
    error "eco_hold: [llength $faults] faults\n  [join [lrange $faults 0 19] "\n  "]"
}

set setup_after [eco_slack_summary "eco_hold: after [dict size $swapped] swaps"]
set_case_analysis 0 [get_ports scan_en]
eco_slack_summary "eco_hold: after, scan_en at 0 as in func"
unset_case_analysis [get_ports scan_en]
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
if {$setup_after < $setup_margin && $setup_after < $setup_before} {
    error "eco_hold: the swaps took setup to [format %.2f $setup_after] ps"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
