source flow/lib.tcl
source eco/footprint/hold_nets.tcl
open_stage patch_placed

# The patch's detailed route, with release 1.0's wiring held (eco/footprint/hold_nets.tcl), so that the
# router routes only the patch's nets round the wires that it may not move. It takes the access points
# that eco/footprint/patch.tcl kept, since it computes none for the pins of a held net.
set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]

# first route: every net that keeps its wires is held. It stops after 14 passes: in its run the
# violations fell from 1,798 to 94 by the eleventh and to 86 by the fourteenth, and the freeing rounds of
# eco/footprint/patch_free.tcl clear what is left.
set held [hold_routed_nets]
set_thread_count $route_threads
set start [clock seconds]
detailed_route -no_pin_access -output_drc $build_dir/route_drc_held.rpt -droute_end_iter 14 -verbose 1
puts "patch: held route took [expr {([clock seconds] - $start) / 60.0}] minutes"
set_thread_count $threads
puts "patch: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"
save_stage route_held
