# One route of the patch, in a session of its own (eco/footprint/patch_route.sh): from stage ROUTE_FROM,
# with every signal net that keeps its wires held (eco/footprint/hold_nets.tcl) except those in the
# files ROUTE_FREE, at most ROUTE_ITERS passes, the router's report in ROUTE_REPORT, saved as stage
# ROUTE_TO. It takes the access points that eco/footprint/patch.tcl kept, since the router computes
# none for the pins of a held net. The nets in the file ROUTE_DESTROY, if it exists, are free and lose
# their wires before the route: they are the nets of pins on which an earlier try of this route
# stopped (DRT-1231, eco/footprint/patch_route.sh), and the router routes them again from their guides.
source flow/lib.tcl
source eco/footprint/hold_nets.tcl
read_db $build_dir/$::env(ROUTE_FROM).odb

set free {}
foreach list $::env(ROUTE_FREE) {
    set in [open $list]
    lappend free {*}[split [string trim [read $in]] \n]
    close $in
}
set destroy {}
if {[info exists ::env(ROUTE_DESTROY)] && [file exists $::env(ROUTE_DESTROY)]} {
    set in [open $::env(ROUTE_DESTROY)]
    set destroy [lsearch -all -inline -not -exact [split [string trim [read $in]] \n] {}]
    close $in
}
set removed 0
foreach name $destroy {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name to route again"
    }
    if {[llength [$net getGuides]] == 0} {
        error "route: net $name has no guides, so the router could not route it again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
    lappend free $name
}
puts "route: [llength $destroy] nets of pins without access routed again, $removed of them lost their wires"
set held [hold_routed_nets $free]
puts "route: [llength $free] nets named free"
set_thread_count [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
set start [clock seconds]
detailed_route -no_pin_access -output_drc $::env(ROUTE_REPORT) -droute_end_iter $::env(ROUTE_ITERS) -verbose 1
puts "route: took [expr {([clock seconds] - $start) / 60.0}] minutes"
puts "route: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"
save_stage $::env(ROUTE_TO)
