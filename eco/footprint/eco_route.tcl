# The detailed route of a repair round of release 1.1: flow/eco_route.tcl, with every net that keeps
# its wires held (eco/footprint/hold_nets.tcl), so that the router routes only the nets that the round
# changed and those that it names without an access point, and with the held nets that any remaining
# violations name freed for up to three more routes. It takes the access points that
# eco/footprint/repair.tcl kept, since it computes none for the pins of a held net.
source eco/footprint/hold_nets.tcl

rename detailed_route detailed_route_unheld
set ::held_route_command detailed_route_unheld
proc detailed_route {args} {
    set routed [unrouted_nets]
    set held [hold_routed_nets]
    detailed_route_unheld -no_pin_access {*}$args
    puts "eco: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"
    set report [lindex $args [expr {[lsearch -exact $args -output_drc] + 1}]]
    lassign [free_and_route $routed $report [file rootname $report]_freed 3] freed violations last
    puts "eco: [llength $freed] held nets freed, $violations router violations left"
    # the last route's report stands for the round, which the next repair round reads
    if {$last ne $report} {
        file copy -force $last $report
    }
}

source flow/eco_route.tcl
