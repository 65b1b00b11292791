# Timing ECO on the routed database, run through the flow's 'run' target
# with RUN_SCRIPT (eco in flow/flow.mk).
# Setup, slew and capacitance are repaired by threshold-voltage swaps alone,
# made by odb's swapMaster in a session without the router. The ASAP7 R, L
# and SL flavours of a cell share one footprint and one pin layout, so a
# swap needs no new routing. The resizer's own swaps ran inside an
# incremental global route, which dropped the detailed wires of each
# swapped cell's nets at its end (run r12b: 8 nets; run r14: 3 nets for one
# swap), so the stage stops on any swapped cell whose nets have no wires.
# An earlier version split nets and inserted buffers here, and its
# incremental detailed routing had not finished its first pass after an hour.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# parasitics
# They come from flow/eco_extract.tcl, because extract_parasitics drops the
# router's patch wires from the database that it runs on (run r10 lost them
# all, and sign-off found 30,458 M2 minimum-area misses). Each corner reads
# the SPEF on its own, so that the fast corner does not take the slow
# corner's parasitics.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# Setup is read as sign-off's func mode reads it, with scan_en held at 0.
proc eco_report {label} {
    puts "$label:"
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
    report_worst_slack -min
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}

set_case_analysis 0 [get_ports scan_en]
eco_report "before the ECO"

set before {}
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] \
        [$master getWidth] [$master getHeight] [$master getName]]
    dict set masters [$inst getName] [list [$master getName]]
}

# setup
# Each round takes every endpoint under the margin and swaps, on its worst
# path, the cell with the longest stage delay that is not SLVT yet to its
# SLVT flavour; the timer then updates on the same parasitics.
proc eco_faster {inst} {
    set master_name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} faster]} {
        return 0
    }
    set master [[ord::get_db] findMaster $faster]
    if {$master eq "NULL" || $master eq ""} {
        return 0
    }
    puts "eco: [$inst getName] $master_name -> $faster"
    $inst swapMaster $master
    return 1
}

proc eco_setup_round {margin} {
    set swapped 0
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    foreach path_end $ends {
        set best ""
        set best_delay -1.0
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output" && $previous ne ""} {
                set cell [get_cells -of_objects $pin]
                set delay [expr {$arrival - $previous}]
                if {![string match *_SL [get_property $cell ref_name]] && $delay > $best_delay} {
                    set best $cell
                    set best_delay $delay
                }
            }
            set previous $arrival
        }
        if {$best ne ""} {
            incr swapped [eco_faster [sta::sta_to_db_inst $best]]
        }
    }
    return [list [llength $ends] $swapped]
}

proc eco_worst_hold {} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}
set hold_before [eco_worst_hold]

set setup_swaps 0
for {set round 1} {$round <= 20} {incr round} {
    lassign [eco_setup_round $setup_margin] ends swapped
    puts "eco: setup round $round, $ends endpoints under the $setup_margin ps margin, $swapped cells swapped"
    incr setup_swaps $swapped
    if {$ends == 0 || $swapped == 0} {
        break
    }
}
puts "eco: $setup_swaps cells swapped for setup"
report_worst_slack -max
# A faster cell shortens the hold paths through it too: the swaps may not
# take hold below zero.
set hold_after [eco_worst_hold]
puts "eco: worst hold [format %.2f $hold_before] ps before the setup swaps, [format %.2f $hold_after] ps after"
if {$hold_after < 0 && $hold_after < $hold_before} {
    error "eco: the setup swaps took hold to [format %.2f $hold_after] ps"
}

# slew and capacitance
# Routed loads can pass the limits that repair held on estimates (run r10:
# 19 loads of one BUFx6f at 336 ps against 320 ps). The driver of each pin
# over a limit is swapped to its SLVT flavour, which keeps footprint and
# wires, for up to three rounds.
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} {
            lappend pins [lindex $line 0]
        }
    }
    return [lsort -unique $pins]
}

set electrical_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set pins [electrical_violators]
    puts "eco: round $round, [llength $pins] pins over the slew or capacitance limit"
    if {[llength $pins] == 0} {
        break
    }
    set drivers {}
    foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            lappend drivers [get_name [get_cells -of_objects $driver]]
        }
    }
    set changed 0
    foreach inst_name [lsort -unique $drivers] {
        set inst [$block findInst $inst_name]
        set master_name [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_[RL]$} $master_name {_ASAP7_75t_SL} faster]} {
            continue
        }
        set master [[ord::get_db] findMaster $faster]
        if {$master eq "NULL" || $master eq ""} {
            continue
        }
        puts "eco: $inst_name $master_name -> $faster"
        $inst swapMaster $master
        incr changed
        incr electrical_swaps
    }
    if {$changed == 0} {
        break
    }
}
set pins [electrical_violators]
puts "eco: $electrical_swaps drivers swapped for slew or capacitance, [llength $pins] pins still over a limit"
foreach pin_name [lrange $pins 0 19] {
    puts "eco: still over a limit: $pin_name"
}
# Nothing may be added, removed, moved or changed in footprint.
set swapped 0
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend faults "$name was added"
        continue
    }
    set master [$inst getMaster]
    lassign [dict get $before $name] location orient width height master_name
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        lappend faults "$name moved"
    }
    if {$width != [$master getWidth] || $height != [$master getHeight]} {
        lappend faults "$name changed footprint from $master_name to [$master getName]"
    }
    if {$master_name ne [$master getName]} {
        incr swapped
    }
    dict unset before $name
}
foreach name [dict keys $before] {
    lappend faults "$name was removed"
}
if {[llength $faults] > 0} {
    error "eco: [llength $faults] cells changed beyond a threshold-voltage swap\n  [join [lrange $faults 0 19] "\n  "]"
}

# wires of the swapped cells
# An incremental global route marks the nets of a swapped cell dirty and
# drops their detailed wires at its end: four clock-cell swaps on run r12's
# database left 8 nets open, which sign-off found as opens and nets without
# parasitics, and one setup swap on run r14's left 3. No global route is
# opened here any more, and the stage still stops on any such net.
set unwired {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [lindex [dict get $masters [$inst getName]] 0]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend unwired [$net getName]
        }
    }
}
if {[llength $unwired] > 0} {
    error "eco: [llength [lsort -unique $unwired]] nets of swapped cells lost their wires\n  [join [lrange [lsort -unique $unwired] 0 19] "\n  "]"
}
puts "eco: $swapped cells swapped to a faster threshold voltage"

# The swaps change no wire, so the extraction still serves.
eco_report "after the ECO"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
