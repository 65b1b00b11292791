# SRAM clock tap and timing repair after the tree, run through the flow's
# 'run' target (cts in flow/flow.mk)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc

set project $::env(PROJECT_ROOT)
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
# The SDC carried over from placement may still hold scan_en at 0, which
# the flow leaves free (FLOW_SCAN_FREE in flow/config.mk).
catch {unset_case_analysis [get_ports scan_en]}
source $project/constraints/func.sdc

# scan_en tree, built before the parasitics are estimated: with them, each
# insertion estimated the whole enable net again, and the step had not ended
# after 30 minutes.
source $project/flow/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design_helper

# leaf nets of slow clock pins split, late port registers' clock paths
# swapped to SLVT (flow/clock_fix.tcl); before the SRAM tap, which aims at
# the registers' mean arrival
estimate_parasitics -placement
source $project/flow/clock_fix.tcl
clock_fix::run

source $project/flow/sram_clock_tap.tcl
lassign [sram_tap::run] mean report
puts [join $report \n]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
lassign [sram_tap::mean_register_arrival] mean count
lassign [sram_tap::check $mean] bad lines
puts "SRAM clock tap, after legalization (lead = mean register arrival - SRAM arrival, fast early):"
puts [join $lines \n]
if {$bad} {
    error "cts_tap: $bad SRAM clock pins outside the 30 to 150 ps window"
}
orfs_write_db $::env(RESULTS_DIR)/4_2_cts_tap.odb

# the SDC again, now that every clock pin is on the tree
source $project/constraints/func.sdc
estimate_parasitics -placement
puts "before repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "after repair:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_clock_skew

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
