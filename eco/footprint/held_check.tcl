# One check of the patch's route, in a session of its own (eco/footprint/patch_route.sh): the router's
# checker over the whole die of stage CHECK_FROM, into CHECK_REPORT. The nets that its violations on
# routed nets (the files in CHECK_ROUTED) or new cells name go to CHECK_NAMED, one a line, and the
# count of those violations to CHECK_NAMED.count. If there are such violations, the next route needs
# access points for the pins of the nets that it frees, which the held routes before it left without
# some (DRT-1231 in the first run of the rounds): with CHECK_ACCESS set, pin_access runs here, with
# every net ordinary, and the stage (one that eco/footprint/patch_route.sh made) is saved again with them.
source flow/lib.tcl
source eco/footprint/hold_nets.tcl
read_db $build_dir/$::env(CHECK_FROM).odb

set routed {}
foreach list $::env(CHECK_ROUTED) {
    set in [open $list]
    lappend routed {*}[split [string trim [read $in]] \n]
    close $in
}
set new_insts [new_instances $build_dir/start_cells.txt]
set_thread_count [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
check_die $::env(CHECK_REPORT)
lassign [relevant_violations $::env(CHECK_REPORT) [names_dict $routed] $new_insts] violations relevant named
set out [open $::env(CHECK_NAMED) w]
puts -nonewline $out [join $named \n]
close $out
set out [open $::env(CHECK_NAMED).count w]
puts $out $relevant
close $out
puts "check: $relevant of $violations violations on routed nets or new cells, naming [llength $named] other nets"
if {$relevant > 0 && [info exists ::env(CHECK_ACCESS)]} {
    pin_access
    save_stage $::env(CHECK_FROM)
}
