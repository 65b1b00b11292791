# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built after the tree is built and reads this file
# again, so from then on the clocks are propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Scan enable is low in functional mode, which keeps the scan multiplexers,
# the clock gate test enables and the SRAM enable gating out of these paths.
# The flow sets FLOW_SCAN_FREE and leaves it free instead, so that the enable
# net gets its buffer tree and the shift paths their hold repair. A constant
# pin with no tree passed a transition of 315 ns into the SRAM enable gates.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # In the flow alone the enable is left untimed: it is static in func, and
    # sign-off times it in shift at 10 ns. Timed here at half a period
    # through its 25,000-load tree, it set 29,367 false setup misses after
    # the clock tree.
    set_false_path -from [get_ports scan_en]
}

# The flow holds fanout to FLOW_MAX_FANOUT, so that no repaired net drives
# more loads than routed wire can hold within the slew limit. Sign-off reads
# no fanout limit here.
if {[info exists ::env(FLOW_MAX_FANOUT)]} {
    set_max_fanout $::env(FLOW_MAX_FANOUT) [current_design]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# clk: west edge, ingress deparser
set core_outside [at_mean_arrival clk]
set ingress_inputs [get_ports {ing*_valid ing*_desc*}]
set_input_delay {*}$core_outside -max 420 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 420 [get_ports ing*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports ing*_ready]

# clk: east edge, pipe input mux
set_input_delay {*}$core_outside -max 470 [get_ports slot*_credit]
set_input_delay {*}$core_outside -min 0 [get_ports slot*_credit]
set slot_outputs [get_ports {slot*_valid slot*_data*}]
set_output_delay {*}$core_outside -max 470 $slot_outputs
set_output_delay {*}$core_outside -min 0 $slot_outputs

# clk: north edge, buffer manager
set count_outputs [get_ports cnt*]
set_output_delay {*}$core_outside -max 380 $count_outputs
set_output_delay {*}$core_outside -min 0 $count_outputs

# Scan chains 0 to 14 run on clk and chain 15 on cfg_clk: the scan stitch
# gives the cfg_clk flip-flops chain 15 (flow/scan_stitch.tcl).
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set cfg_scan_input [get_ports {scan_in[15]}]
set cfg_scan_output [get_ports {scan_out[15]}]

# clk: scan ports, half a period
set_input_delay {*}$core_outside -max 471.5 $clk_scan_inputs
set_input_delay {*}$core_outside -min 0 $clk_scan_inputs
set_output_delay {*}$core_outside -max 471.5 $clk_scan_outputs
set_output_delay {*}$core_outside -min 0 $clk_scan_outputs

# cfg_clk: south edge, register port
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$cfg_outside -max 2000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg_outside -max 2000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# cfg_clk: scan chain 15, half a period
set_input_delay {*}$cfg_outside -max 2500 $cfg_scan_input
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_input
set_output_delay {*}$cfg_outside -max 2500 $cfg_scan_output
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_output

# crossings between clk and cfg_clk

# The clocks are asynchronous. Each crossing ends in a synchronizer or in a
# held register qualified by one, so its delay is bounded to a core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# The synchronizer sees any arrival time, so the crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# The clocks are asynchronous. Each crossing ends in a synchronizer or in a
# held register qualified by one, so its delay is bounded to a core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# The synchronizer sees any arrival time, so the crossing has no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets

# rst_n is asserted without a clock and released through the core reset
# synchronizer, so its paths are bounded to a core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release at any time, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]
# cfg_rst_n is asserted without a clock and released through the
# configuration reset synchronizer, so its paths are bounded to a core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizer takes the release at any time, so cfg_rst_n has no hold check.
set_false_path -hold -from [get_ports cfg_rst_n]
