# The detailed route of a repair round of release 1.1: flow/eco_route.tcl, with every net that keeps
# its wires held (eco/footprint/hold_nets.tcl), so that the router routes only the nets that the round
# changed and those that it names without an access point. It takes the access points that
# eco/footprint/repair.tcl kept, since it computes none for the pins of a held net.
source eco/footprint/hold_nets.tcl

rename detailed_route detailed_route_unheld
proc detailed_route {args} {
    set held [hold_routed_nets]
    puts "eco: [llength $held] other nets held as fixed wiring"
    detailed_route_unheld -no_pin_access {*}$args
    puts "eco: [llength $held] held nets given back their wires, [release_held_nets $held] of them rewritten by the router"
}

source flow/eco_route.tcl
