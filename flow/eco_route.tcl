source flow/lib.tcl
open_stage eco_placed

# ECO, step 3: detailed routing of the nets that lost their wires
# With the other nets routed, the router's first passes route only the nets without
# wires and later passes mend what they leave. A pin that the router finds without an
# access point stops it (DRT-1231), sometimes on a net that the ECO did not touch; the
# stage script then names those nets in eco_access_nets.txt and runs this step again,
# with their wires removed as well.
set extra {}
if {[file exists $build_dir/eco_access_nets.txt]} {
    set in [open $build_dir/eco_access_nets.txt]
    set extra [split [string trim [read $in]] \n]
    close $in
}
set removed 0
foreach name $extra {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name to route again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "eco: [llength $extra] nets named by the router, $removed of them lost their wires"

set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
set_thread_count $route_threads
set start [clock seconds]
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: detailed route took [expr {([clock seconds] - $start) / 60.0}] minutes"
set_thread_count $threads

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage eco
