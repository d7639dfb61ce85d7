# usage: sta -no_init -no_splash -exit scripts/integration_sta.tcl
#   environment: INTEGRATION_VIEWS (default build/views), INTEGRATION_LIMITS (default
#   signoff/gunsan_ogd.limits.toml), INTEGRATION_OUT (default build/integration_sta)

source flow/setup.tcl
set views [expr {[info exists ::env(INTEGRATION_VIEWS)] ? $::env(INTEGRATION_VIEWS) : "build/views"}]
set limits [expr {[info exists ::env(INTEGRATION_LIMITS)] ? $::env(INTEGRATION_LIMITS) : "signoff/$design_top.limits.toml"}]
set out [expr {[info exists ::env(INTEGRATION_OUT)] ? $::env(INTEGRATION_OUT) : "build/integration_sta"}]
set corners {slow typical fast}

proc fail {message} {
    puts "integration_sta: FAIL $message"
    exit 1
}

# One session a corner: the budgets move with each corner's clock arrival, and a
# session with several models loaded can time one corner with another's arcs.
if {![info exists ::env(INTEGRATION_CORNER)]} {
    file mkdir $out
    set failed {}
    set header 1
    set verdicts {}
    foreach corner $corners {
        set log $out/$corner.log
        set status [catch {exec env INTEGRATION_CORNER=$corner INTEGRATION_VIEWS=$views INTEGRATION_LIMITS=$limits \
                               INTEGRATION_OUT=$out [info nameofexecutable] -no_init -no_splash -exit [info script] >& $log}]
        set file [open $log]
        set lines [split [read $file] \n]
        close $file
        foreach line [lsearch -all -inline -glob $lines "corner *"] {
            if {$header} {
                puts $line
                set header 0
            }
        }
        foreach line [lsearch -all -inline -glob $lines "$corner *"] {
            puts $line
        }
        set verdict [lindex [lsearch -all -inline -glob $lines "integration_sta: *"] end]
        if {$status || ![regexp {^integration_sta: PASS (.*)$} $verdict -> summary]} {
            if {[regexp {^integration_sta: FAIL (.*)$} $verdict -> reason]} {
                lappend failed $reason
            } else {
                lappend failed "$corner: no verdict, see $log"
            }
            continue
        }
        lappend verdicts $summary
    }
    if {[llength $failed]} {
        fail [join $failed "; "]
    }
    puts "integration_sta: PASS mode func, [join $verdicts {; }]"
    exit
}

set corner $::env(INTEGRATION_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

# [timing], [[timing.clock]] and [[timing.port]] of the limits, each a list of key value pairs
proc read_limits {path} {
    set tables {}
    set number 0
    set file [open $path]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^\[\[?([\w.]+)\]\]?$} $line -> table]} {
            lappend tables [list $table {}]
            continue
        }
        if {![llength $tables] || [lindex $tables end 0] ni {timing timing.clock timing.port}} continue
        if {![regexp {^(\w+)\s*=\s*(.+)$} $line -> key text]} {
            fail "$::corner: $path:$number: unparsed line '$line'"
        }
        set values {}
        foreach item [split [regsub {^\[(.*)\]$} $text {\1}] ,] {
            set item [string trim $item]
            if {[regexp {^"([^"]*)"$} $item -> word] || [regexp {^(-?[0-9.]+)$} $item -> word] || [regexp {^(true|false)$} $item -> word]} {
                lappend values $word
            } else {
                fail "$::corner: $path:$number: unparsed value '$text'"
            }
        }
        set entry [lindex $tables end]
        lset tables end [list [lindex $entry 0] [concat [lindex $entry 1] [list $key $values]]]
    }
    return $tables
}

# the first func entry that matches the name and has the key binds
proc bound {table name key} {
    foreach entry $::limit_tables {
        lassign $entry kind values
        if {$kind ne $table} continue
        if {[dict exists $values modes] && "func" ni [dict get $values modes]} continue
        if {![string match [dict get $values name] $name] || ![dict exists $values $key]} continue
        foreach unhandled {against input_pct output_pct both_edges} {
            if {[dict exists $values $unhandled] && [dict get $values $unhandled] ni {mean false}} {
                fail "$::corner: $table [dict get $values name] sets $unhandled, which this check does not apply"
            }
        }
        return [list [dict get $values name] [dict get $values $key]]
    }
    fail "$::corner: no $table entry in $::limits gives $key for $name"
}

set model $views/${design_top}_$corner.lib
set arrival_file $views/${design_top}_$corner.arrival
set driver_libs [glob -nocomplain $lib_dir/asap7sc7p5t_INVBUF_LVT_${kit_corner}_nldm_*.lib]
foreach file [list $model $arrival_file $limits] {
    if {![file exists $file]} {
        fail "$corner: $file not found"
    }
}
if {[llength $driver_libs] != 1} {
    fail "$corner: no INVBUF liberty at $kit_corner in $lib_dir"
}
set limit_tables [read_limits $limits]

# models of the port drivers and of the block
foreach lib [concat $driver_libs [list $model]] {
    set loaded [llength [get_libs -quiet *]]
    if {[catch {read_liberty $lib} message] || [llength [get_libs -quiet *]] != $loaded + 1} {
        fail "$corner: $lib does not load: $message"
    }
}
set_cmd_units -time ps -capacitance fF
set cell [get_lib_cells -quiet ${design_top}_$corner/$design_top]
if {![llength $cell]} {
    fail "$corner: $model holds no cell $design_top"
}

# top of one instance, written from the model's ports
# write_timing_model lists the supply terminals as plain inputs, so they stay open.
set supply_pins {VDD VSS}
set ports {}
set declarations {}
set connections {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    if {$name in $supply_pins} continue
    set range ""
    if {[$port is_bus]} {
        set bits {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
            lappend bits $bit
        }
        $members finish
        set range "\[[lindex $bits 0]:[lindex $bits end]\] "
    }
    lappend ports $name
    lappend declarations "  [sta::liberty_port_direction $port] $range$name;"
    lappend connections ".$name\($name\)"
}
$iterator finish
file mkdir $out
set top_netlist $out/${design_top}_top_$corner.v
set file [open $top_netlist w]
puts $file "module ${design_top}_top ([join $ports {, }]);"
puts $file [join $declarations \n]
puts $file "  $design_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
if {[catch {read_verilog $top_netlist; link_design ${design_top}_top} message]} {
    fail "$corner: $top_netlist does not link: $message"
}

# mean clock arrival at the registers, in ps, as the views session measured it
set file [open $arrival_file]
set arrival_lines [split [string trim [read $file]] \n]
close $file
set arrival {}
foreach line $arrival_lines {
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> clock_name time]} {
        fail "$corner: $arrival_file: unparsed line '$line'"
    }
    dict set arrival $clock_name $time
}

# clocks of the specification, propagated from undriven ports
# An ideal clock would shift the model's arcs by its min or max clock tree path ('macro clock
# tree delay'). Propagated from a port without a driver, it reaches the pin at 0 ps, as in the
# session that wrote the model and measured the arrival.
set clocks {}
foreach entry $limit_tables {
    lassign $entry kind values
    if {$kind ne "timing.clock" || ([dict exists $values modes] && "func" ni [dict get $values modes])} continue
    set clock_name [dict get $values name]
    if {$clock_name in $clocks} continue
    if {![llength [get_ports -quiet $clock_name]]} {
        fail "$corner: clock $clock_name of the limits is no port of $design_top"
    }
    if {![dict exists $arrival $clock_name]} {
        fail "$corner: $arrival_file gives no arrival for $clock_name"
    }
    lassign [dict get $values uncertainty_ns] hold_ns setup_ns
    create_clock -name $clock_name -period [expr {1000 * [dict get $values period_ns]}] [get_ports $clock_name]
    set_clock_uncertainty -setup [expr {1000 * $setup_ns}] [get_clocks $clock_name]
    set_clock_uncertainty -hold [expr {1000 * $hold_ns}] [get_clocks $clock_name]
    lappend clocks $clock_name
}
if {![llength $clocks]} {
    fail "$corner: $limits gives no clock in mode func"
}
set_propagated_clock [all_clocks]

# clock of each port, from the model's arcs
set port_clock {}
foreach clock_name $clocks {
    foreach edge [get_timing_edges -from [get_pins u_block/$clock_name]] {
        set name [get_name [$edge to_pin]]
        if {$name eq $clock_name} continue
        if {[dict exists $port_clock $name] && [dict get $port_clock $name] ne $clock_name} {
            fail "$corner: $name is timed against both [dict get $port_clock $name] and $clock_name"
        }
        dict set port_clock $name $clock_name
    }
}

# drivers and loads of the limits
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clocks} continue
    if {[get_property $port direction] eq "input"} {
        set_driving_cell -lib_cell [lindex [bound timing.port $name driver] 1] -pin Y $port
    } else {
        set_load [lindex [bound timing.port $name load_ff] 1] $port
    }
}

# port budgets, moved to the clock port
# The budgets count from the mean clock arrival at the registers and the model's arcs from the
# clock port, so input delays grow and output delays shrink by the corner's .arrival view, which
# the views session measures as the SDC's at_mean_arrival does. rst_core_n is asynchronous and
# keeps the block's bound from the pin instead of a budget, shortened the same way.
set asynchronous_inputs {rst_core_n}
set bound_ns ""
foreach entry $limit_tables {
    if {[lindex $entry 0] eq "timing" && [dict exists [lindex $entry 1] max_delay_ns]} {
        set bound_ns [dict get [lindex $entry 1] max_delay_ns]
    }
}
if {$bound_ns eq ""} {
    fail "$corner: $limits gives no max_delay_ns"
}
set groups {}
set untimed {}
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in $clocks} continue
    if {![dict exists $port_clock $name]} {
        lappend untimed $name
        continue
    }
    set clock_name [dict get $port_clock $name]
    set offset [dict get $arrival $clock_name]
    if {$name in $asynchronous_inputs} {
        set_input_delay 0 -clock $clock_name $port
        set_max_delay [expr {1000 * $bound_ns - $offset}] -from $port
        set_false_path -hold -from $port
        dict lappend groups "$name bound" $name
    } elseif {[get_property $port direction] eq "input"} {
        lassign [bound timing.port $name input_ns] entry budget
        set_input_delay [expr {1000 * [lindex $budget 0] + $offset}] -min -clock $clock_name $port
        set_input_delay [expr {1000 * [lindex $budget 1] + $offset}] -max -clock $clock_name $port
        dict lappend groups "$entry in" $name
    } else {
        lassign [bound timing.port $name output_ns] entry budget
        set_output_delay [expr {1000 * [lindex $budget 0] - $offset}] -min -clock $clock_name $port
        set_output_delay [expr {1000 * [lindex $budget 1] - $offset}] -max -clock $clock_name $port
        dict lappend groups "$entry out" $name
    }
}

# nothing left unconstrained
with_output_to_variable unchecked {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
# Outputs without an arc in the model (constant ones) are reported as unconstrained and left out.
set findings {}
set blocks [regexp -all -inline {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $unchecked]
foreach block $blocks {
    set lines [split $block \n]
    set items [lmap line [lrange $lines 1 end] { string trim $line }]
    set left [lmap item $items { expr {$item in $untimed ? [continue] : $item} }]
    if {![llength $items] || [llength $left]} {
        lappend findings "[lindex $lines 0] [join $left { }]"
    }
}
if {[string trim $unchecked] ne "" && ![llength $blocks]} {
    lappend findings [string trim $unchecked]
}
if {[llength $findings]} {
    fail "$corner: [join $findings {; }]"
}

proc worst_slack {names side delay} {
    set direction [expr {$side eq "out" ? "-to" : "-from"}]
    set worst ""
    foreach path [find_timing_paths $direction [get_ports $names] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc signed {slack} {
    if {$slack eq ""} {
        return "-"
    }
    return [format "%+.1f" $slack]
}

# worst slack of each port group
# write_timing_model sets the derates aside and keeps only the late clock-to-output arc,
# so these slacks are nominal and the hold slack of outputs is optimistic.
set arrivals [lmap clock_name $clocks { format "%s %.1f ps" $clock_name [dict get $arrival $clock_name] }]
puts "integration_sta: $corner, model $model, mean arrival [join $arrivals {, }]"
puts [format "%-8s %-18s %6s %10s %10s" corner group ports setup_ps hold_ps]
set problems {}
set worst {max {} min {}}
foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    set side [lindex $group end]
    set slacks {}
    foreach delay {max min} check {setup hold} {
        set slack [worst_slack $names $side $delay]
        lappend slacks [signed $slack]
        if {$slack eq ""} {
            if {!($check eq "hold" && $side eq "bound")} {
                lappend problems "no $check path from $group"
            }
            continue
        }
        if {$slack < 0} {
            lappend problems [format "%s %s slack %.1f ps" $group $check $slack]
        }
        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
            dict set worst $delay $slack
        }
    }
    puts [format "%-8s %-18s %6d %10s %10s" $corner $group [llength $names] {*}$slacks]
}
set worst_setup [signed [dict get $worst max]]
set worst_hold [signed [dict get $worst min]]
puts [format "%-8s %-18s %6d %10s %10s" $corner worst [dict size $port_clock] $worst_setup $worst_hold]
puts "[format %-8s $corner] untimed, no arc in the model: [join [lsort -dictionary $untimed] { }]"

if {[llength $problems]} {
    fail "$corner: [join $problems {; }]"
}
puts "integration_sta: PASS $corner setup $worst_setup ps, hold $worst_hold ps"
