source flow/lib.tcl
source eco/footprint/hold_nets.tcl
open_stage route_held

# The patch's route, second stage: the first (eco/footprint/patch_route.tcl) held every release 1.0
# net that kept its wires and may leave violations where a new pin cannot be reached round a held
# wire. The held nets that those violations name are freed, and the patch is routed again with the
# rest held (eco/footprint/hold_nets.tcl, free_and_route), in up to three rounds.
set in [open $build_dir/patch_nets.txt]
set patch_nets [split [string trim [read $in]] \n]
close $in
set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
set_thread_count $route_threads
set start [clock seconds]
lassign [free_and_route $patch_nets $build_dir/route_drc_held.rpt $build_dir/route_drc 3] freed violations report
puts "patch: [llength $freed] held nets freed, $violations router violations left, [expr {([clock seconds] - $start) / 60.0}] minutes"
set_thread_count $threads
# the last route's report is the stage's, which the first repair round reads
file copy -force $report $build_dir/route_drc.rpt
set out [open $build_dir/freed_nets.txt w]
puts -nonewline $out [join $freed \n]
close $out

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage route
