# times in ps, capacitance in fF

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan shift off and test bypasses closed
set_case_analysis 0 [get_ports scan_en]
# functional mode: clock gates and reset synchroniser in normal operation
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the fakeram views are typical only, so they carry twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {s_axis_tready hrdata[*] hreadyout hresp scan_out[*]}]
set_load 20 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid m_axis_tuser}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

# ingress from the NPU
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_clock -max 450 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set_output_delay {*}$core_clock -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# egress to the NoC
set egress_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid m_axis_tuser}]
set_input_delay {*}$core_clock -max 500 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 500 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs

# AHB-Lite slave, hresetn included
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_clock -max 1000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 1000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# scan chains 0 to 13 in clk_core, 14 and 15 in hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set bus_scan_in [get_ports {scan_in[14] scan_in[15]}]
set bus_scan_out [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$core_clock -max 500 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 500 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$bus_clock -max 500 $bus_scan_in
set_input_delay {*}$bus_clock -min 0 $bus_scan_in
set_output_delay {*}$bus_clock -max 500 $bus_scan_out
set_output_delay {*}$bus_clock -min 0 $bus_scan_out

# clk_core reset
# rst_core_n is asserted with no relation to any clock, so it has a bound instead of a port budget
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
# the reset synchroniser takes both edges, so no hold relation exists at the port
set_false_path -hold -from [get_ports rst_core_n]

# crossings between clk_core and hclk
# synchronised crossings are bounded to one clk_core period to keep the handshake latency
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
