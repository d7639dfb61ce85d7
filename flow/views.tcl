# one session a corner, so that each Liberty view holds its own corner's arcs only
source flow/lib.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

define_corners $corner
set typical_libs [concat [corner_libs LVT TT] [corner_libs SLVT TT] $macro_libs]
foreach lib [dict get [dict create slow $slow_libs typical $typical_libs fast $fast_libs] $corner] {
    read_liberty -corner $corner $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1

# a mode's constraints as read, with the port budgets resolved
if {[info exists ::env(VIEW_MODE)]} {
    read_mode_sdc constraints/$::env(VIEW_MODE).sdc
    write_sdc -digits 2 $views/$design_top.$::env(VIEW_MODE).sdc
    exit
}

# The timing views are written from a copy of the SDC without set_driving_cell,
# because write_timing_model counts the clock port's driver into every arc.
read_mode_sdc $views/func_no_drivers.sdc
# the flow's own extraction, with sign-off's via resistances; the kit has one
# extraction set, so each corner's SPEF is the same file
file copy -force $build_dir/final.spef $views/${design_top}_$corner.spef
read_spef $views/${design_top}_$corner.spef
write_timing_model -library_name ${design_top}_$corner $views/${design_top}_$corner.lib

# The model's arcs count from the clock ports and the port budgets from the mean
# clock arrival at the registers, so that arrival is handed over with each model.
set arrival [open $views/${design_top}_$corner.arrival w]
foreach clock [all_clocks] {
    puts $arrival [format "%s %.2f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $arrival

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design_top.lef
}
