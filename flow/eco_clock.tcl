# Clock ECO on the routed database, after flow/eco.tcl, in a session
# without the router (eco in flow/flow.mk).
# Sign-off holds the clock arrival of every register on a port path to 5% of
# the period from their mean. Where one is still late on extracted
# parasitics, the clock cells from its pin back to its clock gate are swapped
# to their SLVT flavour. The R, L and SL flavours share footprint and pins,
# so the wires stand; no global route is opened here, since the incremental
# global route drops the wires of a swapped cell's nets (run r12b: 8 nets
# open). On run r12's database this took the late register from +56.9 to
# +34.7 ps after the mean of the port registers found here, with setup
# (+20.7 ps) and hold (+3.8 ps) unchanged.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
# flow/eco.tcl changes no wire, so its extraction still serves
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
proc eco_clock_worst_hold {} {
    set worst 1e9
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}
set hold_before [eco_clock_worst_hold]

source $::env(PROJECT_ROOT)/flow/clock_fix.tcl
set registers [clock_fix::port_registers]
lassign [clock_fix::port_spread $registers] mean rows
puts "eco_clock: [llength $registers] port registers of clk, mean arrival [format %.1f $mean] ps, spread [format %.1f [lindex $rows 0 0]] to [format %+.1f [lindex $rows end 0]] ps (aim $clock_fix::skew_aim)"

set cells {}
foreach row $rows {
    if {[lindex $row 0] > $clock_fix::skew_aim} {
        puts "eco_clock: late [format %+.1f [lindex $row 0]] [lindex $row 1]"
        set cells [concat $cells [clock_fix::clock_path [lindex $row 1]]]
    }
}
set cells [lsort -unique $cells]
set swaps 0
foreach inst $cells {
    incr swaps [clock_fix::swap $inst SL]
}

# Second round: a register still late after its own branch is faster gets
# the cells further up its clock path swapped too, past its clock gate, as
# long as a cell clocks at most max_shared register and SRAM pins, so that
# the change stays local. On run r14 the tree had put three delay buffers
# and a leaf buffer ahead of one walker register's clock gate, and swapping
# the gate and its branch left that register +56.9 ps after the mean.
set max_shared 256

# register and SRAM clock pins below a clock cell
proc eco_clock_sinks {inst} {
    global eco_clock_count
    set name [$inst getName]
    if {[info exists eco_clock_count($name)]} {
        return $eco_clock_count($name)
    }
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [$load isOutputSignal]} { continue }
            set load_inst [$load getInst]
            set master [[$load_inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $master]} {
                incr count [eco_clock_sinks $load_inst]
            } elseif {[regexp {^(DFF|SDF|fakeram)} $master]} {
                incr count
            }
        }
    }
    set eco_clock_count($name) $count
    return $count
}

# odb cells from a register's clock pin up its clock path, through clock
# gates, while each clocks at most max_shared pins
proc eco_clock_upstream {name max_shared} {
    set cells {}
    set pin [get_pins $name]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {$driver eq ""} { break }
        set cell [get_cells -of_objects $driver]
        set inst [sta::sta_to_db_inst $cell]
        if {[eco_clock_sinks $inst] > $max_shared} { break }
        lappend cells $inst
        if {[string match "ICG*" [get_property $cell ref_name]]} {
            set pin [get_pins -of_objects $cell -filter "name==CLK"]
        } else {
            set pin [get_pins -quiet -of_objects $cell -filter "direction==input"]
        }
        if {[llength $pin] != 1} { break }
    }
    return $cells
}

lassign [clock_fix::port_spread $registers] mean rows
set more {}
foreach row $rows {
    if {[lindex $row 0] > $clock_fix::skew_aim} {
        puts "eco_clock: still late [format %+.1f [lindex $row 0]] [lindex $row 1]"
        set more [concat $more [eco_clock_upstream [lindex $row 1] $max_shared]]
    }
}
foreach inst [lsort -unique $more] {
    puts "eco_clock: [$inst getName] clocks [eco_clock_sinks $inst] pins"
    if {[clock_fix::swap $inst SL]} {
        incr swaps
        lappend cells $inst
    }
}
set cells [lsort -unique $cells]

# every net of a swapped cell keeps its wires
set unwired {}
foreach inst $cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            lappend unwired [$net getName]
        }
    }
}
if {[llength $unwired] > 0} {
    error "eco_clock: [llength [lsort -unique $unwired]] nets of swapped cells have no wires\n  [join [lrange [lsort -unique $unwired] 0 19] "\n  "]"
}

lassign [clock_fix::port_spread $registers] mean rows
puts "eco_clock: $swaps clock cells swapped; port registers now [format %.1f [lindex $rows 0 0]] to [format %+.1f [lindex $rows end 0]] ps from the mean"
foreach row [lrange $rows end-2 end] {
    puts "eco_clock:   [format %+.1f [lindex $row 0]] [lindex $row 1]"
}
report_worst_slack -max
report_worst_slack -min
# An earlier clock on a branch shortens the hold paths that start there:
# the swaps may not take hold below zero, nor lower where it was below zero
# before them. A database that comes in under zero goes on to the hold step
# (flow/eco_hold.tcl), which stops on what it cannot mend (run r19: -55.94
# ps at SS before any clock swap, on the E4 read data of two banks).
set hold_after [eco_clock_worst_hold]
if {$hold_after < 0 && $hold_after < $hold_before - 0.005} {
    error "eco_clock: the swaps took hold from [format %.2f $hold_before] to [format %.2f $hold_after] ps"
}
if {$swaps > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
