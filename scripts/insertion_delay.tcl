# usage: openroad -exit -no_init scripts/insertion_delay.tcl
#   environment: INSERTION_CORNER (SS, TT or FF), INSERTION_DB (default build/flow/final.odb),
#   INSERTION_SPEF (default final.spef beside it), INSERTION_OUT (default insertion_CORNER.tsv beside it)

source flow/lib.tcl

if {![info exists ::env(INSERTION_CORNER)] || $::env(INSERTION_CORNER) ni {SS TT FF}} {
    error "insertion_delay: INSERTION_CORNER must be SS, TT or FF"
}
set corner $::env(INSERTION_CORNER)
set database [expr {[info exists ::env(INSERTION_DB)] ? $::env(INSERTION_DB) : "$build_dir/final.odb"}]
set spef [expr {[info exists ::env(INSERTION_SPEF)] ? $::env(INSERTION_SPEF) : "[file dirname $database]/final.spef"}]
set output [expr {[info exists ::env(INSERTION_OUT)] ? $::env(INSERTION_OUT) : "[file dirname $database]/insertion_$corner.tsv"}]
set clocks {clk_core hclk}
set test_ports {scan_en test_mode scan_in* scan_out*}

foreach file [list $database $spef $func_sdc] {
    if {![file exists $file]} {
        error "insertion_delay: $file not found"
    }
}

# one corner a session, as in the views
define_corners $corner
set typical_libs [concat [corner_libs LVT TT] [corner_libs SLVT TT] $macro_libs]
foreach lib [dict get [dict create SS $slow_libs TT $typical_libs FF $fast_libs] $corner] {
    read_liberty -corner $corner $lib
}
read_db $database
set ::clock_tree_built 1
read_mode_sdc $func_sdc
read_spef $spef

# The top adds its own variation, so the delays are given without the derates of the SDC.
unset_timing_derate

# Midway between the early and the late arrival, as sign-off takes the mean that the
# port budgets count from. The two differ by some ps even without derates.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "insertion_delay: no arrival at [get_full_name $pin]"
    }
    return [list [expr {($early + $late) / 2}] [expr {$late - $early}]]
}
proc port_pin {name} {
    set iterator [[sta::top_instance] pin_iterator]
    set found ""
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {[get_full_name $pin] eq $name} {
            set found $pin
        }
    }
    $iterator finish
    if {$found eq ""} {
        error "insertion_delay: no port $name"
    }
    return $found
}
proc is_macro {inst} {
    return [expr {[get_property $inst ref_name] in $::macro_masters}]
}

# registers at the ports, outside the scan ports
source scripts/port_registers.tcl
set port_registers [port_registers $clocks $test_ports $macro_masters]

# arrival from the clock port, by clock and group
set lines {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        error "insertion_delay: no clock $clock in $func_sdc"
    }
    set origin [lindex [arrival [port_pin $clock]] 0]
    set groups {registers {} port_registers {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [get_cells -of_objects $pin]
        if {[is_macro $inst]} continue
        lassign [arrival $pin] middle spread
        set delay [list [expr {$middle - $origin}] $spread]
        dict lappend groups registers $delay
        if {[dict exists $port_registers [get_full_name $inst]]} {
            dict lappend groups port_registers $delay
        }
    }
    foreach group {port_registers registers} {
        set delays [lmap delay [dict get $groups $group] { lindex $delay 0 }]
        set spreads [lmap delay [dict get $groups $group] { lindex $delay 1 }]
        if {![llength $delays]} {
            error "insertion_delay: no [string map {_ { }} $group] on $clock"
        }
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set line [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f" $corner $clock $group [llength $delays] \
                      [tcl::mathfunc::min {*}$delays] $mean [tcl::mathfunc::max {*}$delays] \
                      [tcl::mathfunc::max {*}$spreads]]
        puts "insertion_delay: [string map {\t { }} $line], port at [format %.1f $origin]"
        lappend lines $line
    }
}

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle "# $database, $spef, $corner, rise arrival from the clock port midway between early and late, without derates, in ps"
puts $handle [join $lines "\n"]
close $handle
puts "insertion_delay: wrote $output"
