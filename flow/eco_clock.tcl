source flow/lib.tcl
source flow/clocked_sdc.tcl

# ECO, step 1b: clock pins over sign-off's slew limit, which applies at the typical
# corner alone, so this session loads that corner only
define_corners typical
foreach lib [concat [corner_libs LVT TT] [corner_libs SLVT TT] $macro_libs] {
    read_liberty -corner typical $lib
}
read_db $build_dir/eco_in.odb
set_parasitics
set ::clock_tree_built 1
read_flow_sdc
read_spef -corner typical $build_dir/eco_before.spef

set clock_slew_limit 60.0
set clock_slew_margin 5.0
set out [open $build_dir/eco_clock_slew.txt w]
set over 0
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
    if {![get_property $pin is_register_clock]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $clock_slew_limit - $clock_slew_margin} {
        puts $out [get_full_name $pin]
        puts [format "eco: clock pin %s at %.1f ps" [get_full_name $pin] $slew]
        incr over
    }
}
close $out
puts "eco: $over clock pins over [expr {$clock_slew_limit - $clock_slew_margin}] ps at the typical corner"
