# One route of the patch, in a session of its own (eco/footprint/patch_route.sh): from stage ROUTE_FROM,
# with every signal net that keeps its wires held (eco/footprint/hold_nets.tcl) except those in the
# files ROUTE_FREE, at most ROUTE_ITERS passes, the router's report in ROUTE_REPORT, saved as stage
# ROUTE_TO. It takes the access points that eco/footprint/patch.tcl kept, since the router computes
# none for the pins of a held net.
source flow/lib.tcl
source eco/footprint/hold_nets.tcl
read_db $build_dir/$::env(ROUTE_FROM).odb

set free {}
foreach list $::env(ROUTE_FREE) {
    set in [open $list]
    lappend free {*}[split [string trim [read $in]] \n]
    close $in
}
set held [hold_routed_nets $free]
puts "route: [llength $free] nets named free"
set_thread_count [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
set start [clock seconds]
detailed_route -no_pin_access -output_drc $::env(ROUTE_REPORT) -droute_end_iter $::env(ROUTE_ITERS) -verbose 1
puts "route: took [expr {([clock seconds] - $start) / 60.0}] minutes"
puts "route: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"
save_stage $::env(ROUTE_TO)
