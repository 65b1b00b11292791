# Timing ECO on the routed database, run through the flow's 'run' target
# with RUN_SCRIPT (eco in flow/flow.mk).
# Setup is repaired by threshold-voltage swaps alone. The ASAP7 R, L and SL
# flavours of a cell share one footprint and one pin layout, so a swap needs
# no new routing, but the incremental global route around the swaps drops
# the swapped cells' wires (run r12b), so the stage stops on any swap that
# does. An earlier version split nets and inserted buffers here, and its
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

# A swap marks the cell's nets dirty for the global router, which stops on
# signal 11 unless an incremental session is open. The global routes that
# it redoes at the end are not written into any wire.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose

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
global_route -end_incremental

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
# The incremental global route marks the nets of a swapped cell dirty and
# drops their detailed wires at its end: four clock-cell swaps on run r12's
# database left 8 nets open, which sign-off found as opens and nets without
# parasitics. A swap therefore stops the stage until the swaps are applied
# in a session without the router.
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
