source flow/lib.tcl
source eco/footprint/hold_nets.tcl
open_stage patch_placed

# The patch's detailed route. Every net that keeps its wires is held (eco/footprint/hold_nets.tcl),
# so that the router routes only the patch's nets, round release 1.0's wiring. It takes the access
# points that eco/footprint/patch.tcl kept, since it computes none for the pins of a held net.
set held [hold_routed_nets]
puts "patch: [llength $held] other nets held as fixed wiring"

set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
set_thread_count $route_threads
set start [clock seconds]
detailed_route -no_pin_access -output_drc $build_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
puts "patch: detailed route took [expr {([clock seconds] - $start) / 60.0}] minutes"
set_thread_count $threads
puts "patch: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage route
