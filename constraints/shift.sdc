# times in ps, capacitance in fF

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# hclk
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift: every flip-flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# scan shift: clock gates open and the reset synchroniser bypassed
set_case_analysis 1 [get_ports test_mode]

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
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set bus_clock [at_mean_arrival hclk]

# scan shift: both resets are held inactive while the chains shift, so the reset
# synchroniser's bypass carries no edge of rst_core_n
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports hresetn]

# clk_core ports: both streams, the clk_core reset and scan chains 0 to 13
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready rst_core_n}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tid m_axis_tuser}]
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 2000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 2000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# hclk ports: AHB-Lite slave and scan chains 14 and 15
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*] scan_in[14] scan_in[15]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[14] scan_out[15]}]
set_input_delay {*}$bus_clock -max 2000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# crossings between clk_core and hclk
# The scan flip-flops' D pins keep their hold checks in shift mode, so the functional
# crossings are timed there too; they keep the bound of functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# the clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
