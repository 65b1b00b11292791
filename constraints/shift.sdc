# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# propagated once the tree is built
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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# scan_en is high throughout the shift, and is left free here so that its
# paths to the scan flip-flops, the clock gate test enables and the SRAM
# enable gates are timed. The timer drops the check at any pin held by case
# analysis, and a clock gate whose SE is held at 1 passes no rising edge.

# Scan chains 0 to 14 run on clk and chain 15 on cfg_clk: the scan stitch
# gives the cfg_clk flip-flops chain 15 (flow/scan_stitch.tcl).
set clk_scan_inputs [get_ports scan_en]
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}

# clk: every core port and the scan ports of chains 0 to 14, 30% of the period
set core_outside [at_mean_arrival clk]
set core_inputs [concat [get_ports {ing*_valid ing*_desc* slot*_credit}] $clk_scan_inputs]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set core_outputs [concat [get_ports {ing*_ready slot*_valid slot*_data* cnt*}] $clk_scan_outputs]
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cfg_clk: register port and scan chain 15, 30% of the period
set cfg_outside [at_mean_arrival cfg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[15]}]
set_input_delay {*}$cfg_outside -max 3000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[15]}]
set_output_delay {*}$cfg_outside -max 3000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# crossings between clk and cfg_clk

# Functional crossings are bounded as in func. Each starts at a register and
# ends in a synchronizer or in a held register qualified by one, so its delay
# is bounded to a core period.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks cfg_clk]
# The synchronizer sees any arrival time, so the crossing has no hold check.
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks cfg_clk]
# Functional crossings are bounded as in func. Each starts at a register and
# ends in a synchronizer or in a held register qualified by one, so its delay
# is bounded to a core period.
set_max_delay 943 -ignore_clock_latency -from [all_registers -clock cfg_clk] -to [get_clocks clk]
# The synchronizer sees any arrival time, so the crossing has no hold check.
set_false_path -hold -from [all_registers -clock cfg_clk] -to [get_clocks clk]

# scan_en also reaches the cfg_clk flip-flops. The bounds above start at
# registers, so those paths are timed with cfg_clk in phase with clk, as the
# shift clocks must be.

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
