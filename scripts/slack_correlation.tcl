# Slack and clock arrivals of chosen endpoints at the slow corner, on global-route
# estimates (CORR_SPEF empty) or on extracted parasitics, for the correlation table of
# a run record. Endpoints come one a line in CORR_SETUP and CORR_HOLD; the rows go to
# CORR_OUT as: check, endpoint, startpoint, slack, launch clock arrival, capture clock
# arrival (ps).
source flow/lib.tcl
source flow/clocked_sdc.tcl
read_timing_libs
read_db $::env(CORR_DB)
set_parasitics
set ::clock_tree_built 1
read_mode_sdc $func_sdc
if {$::env(CORR_SPEF) eq ""} {
    estimate_parasitics -global_routing
} else {
    read_spef -corner slow $::env(CORR_SPEF)
    read_spef -corner fast $::env(CORR_SPEF)
}

proc clock_pin {pin_name} {
    set inst [join [lrange [split $pin_name /] 0 end-1] /]
    foreach term {CLK clk} {
        set pin [get_pins -quiet $inst/$term]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

set out [open $::env(CORR_OUT) w]
foreach {check list} [list max $::env(CORR_SETUP) min $::env(CORR_HOLD)] {
    set handle [open $list]
    set ends [split [string trim [read $handle]] \n]
    close $handle
    foreach end $ends {
        set path [lindex [find_timing_paths -to [get_pins $end] -path_delay $check -corner slow] 0]
        if {$path eq ""} {
            error "no $check path to $end"
        }
        # the path end is read before any other query, which may free it
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set launch [clock_pin $start]
        set capture [clock_pin $end]
        set launch_at [expr {$launch eq "" ? 0.0 : [get_property $launch arrival_max_rise]}]
        set capture_at [expr {$capture eq "" ? 0.0 : [get_property $capture [expr {$check eq "max" ? "arrival_min_rise" : "arrival_max_rise"}]]}]
        puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $check $end $start $slack $launch_at $capture_at]
    }
}
close $out
