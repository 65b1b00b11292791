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
report_worst_slack -max
report_worst_slack -min
if {$swaps > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
}
