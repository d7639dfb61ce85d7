source flow/lib.tcl
source flow/clocked_sdc.tcl
open_stage cts
set ::clock_tree_built 1
read_flow_sdc

# global route
# Channels beside the SRAM pins and the south stream pins are the crowded places, so every
# layer keeps a quarter of its tracks in reserve.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/route_congestion.rpt \
    -congestion_iterations 50 -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# repair on global-route parasitics, then route the changed nets again
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_repair.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 80
# Hold from ungated to gated registers reads 25 to 50 ps better here than on the
# extracted wires (runs/fourth_signoff.rst). A 20 ps margin put 8,813 endpoints under
# repair, so the margin stays at 10 ps and the ECO stage repairs what the extracted
# wires still show.
if {[catch {repair_timing -hold -hold_margin 10 -max_utilization 80} message]} {
    puts "route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
save_stage route_global

