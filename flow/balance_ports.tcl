# Clock arrival of the registers on port paths, after the clock tree.
#
# The SDC's port budgets count from the mean clock arrival over all registers of a
# clock (mean_clock_arrival in the sign-off SDC library, midway between early and late,
# clock gates and macros left out). A port register far from that mean eats into its
# port's budget, so each one outside the tolerance is moved:
#   - to another net of the same tree, behind the same clock gate, whose driver's
#     arrival puts the register nearer the mean, within a short distance of the pin; or
#   - behind one or two clock buffers of its own on its present net, when it is early.
# Each pass is measured, and the next pass corrects the estimate by what it missed.

namespace eval port_balance {
    variable buffer_master BUFx4_ASAP7_75t_L
    variable buffer_ps 18.0
    variable wire_ps_per_um 0.1
    # A register moved to a net up to 60 um away made that net's slew 65 ps (limit 60);
    # within 25 um the stub stays short.
    variable reach_um 25.0
    # registers that one pass may add to a net, so that the net's own arrival holds
    variable net_additions 2
    variable late_derate 1.05
    variable corner slow
    variable inserted 0
}

# {clock {pin_name ps}}: the sign-off library's latency of each register, at the slow corner
proc port_balance::latencies {} {
    variable corner
    set result {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            if {![dict exists $corners $corner]} continue
            dict set result $clock [sta::get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    return $result
}

# instance names of the registers that a timed port launches or captures; ports held by
# case analysis in every mode (scan_en, test_mode) and the clocks are left out
proc port_balance::port_registers {clock_ports held_ports} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $clock_ports || $name in $held_ports} continue
        lappend inputs $port
    }
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    return [dict keys $registers]
}

# {instance pin_name} for the pins of one clock's latencies
proc port_balance::pins_by_instance {pins} {
    set result {}
    foreach pin_name [dict keys $pins] {
        dict set result [join [lrange [split $pin_name /] 0 end-1] /] $pin_name
    }
    return $result
}

proc port_balance::driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc port_balance::is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# the net at the top of a register's branch: up through buffers to a clock gate's output
# or the clock port's net
proc port_balance::root {net} {
    while 1 {
        set driver [driver $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# every net of a branch, the root and each buffer's output below it
proc port_balance::branch_nets {root} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![is_buffer $inst]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
                lappend queue $output
            }
        }
    }
    return $nets
}

# midway arrival at a net's driver output, estimated from the late arrival
proc port_balance::net_arrival {net} {
    variable late_derate
    set driver [driver $net]
    if {$driver eq ""} {
        return ""
    }
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    set at [get_property $pin arrival_max_rise]
    if {$at eq "" || $at eq "INF"} {
        return ""
    }
    return [expr {$at / $late_derate}]
}

proc port_balance::distance {net x y} {
    set nearest 1e12
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set nearest [expr {min($nearest, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    return [microns $nearest]
}

# a chain of clock buffers between a register's clock pin and its net
proc port_balance::buffer_pin {iterm count} {
    variable buffer_master
    variable inserted
    set block [block]
    set master [[ord::get_db] findMaster $buffer_master]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set net [$iterm getNet]
    $iterm disconnect
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $master port_clock_buffer_$inserted]
        set output [odb::dbNet_create $block port_clock_$inserted]
        $output setSigType CLOCK
        incr inserted
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $iterm connect $net
}

# one pass; returns the number of registers changed
proc port_balance::pass {registers tolerance} {
    variable buffer_ps
    variable wire_ps_per_um
    variable reach_um
    variable net_additions
    set latencies [latencies]
    set changed 0
    set added {}
    set block [block]
    dict for {clock pins} $latencies {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set by_instance [pins_by_instance $pins]
        foreach name [dict get $registers $clock] {
            if {![dict exists $by_instance $name]} continue
            set pin_name [dict get $by_instance $name]
            set at [dict get $pins $pin_name]
            set offset [expr {$at - $mean}]
            if {abs($offset) <= $tolerance} continue
            set inst [sta::sta_to_db_inst [get_cells $name]]
            set iterm [$inst findITerm [lindex [split $pin_name /] end]]
            lassign [$inst getLocation] x y
            set present [$iterm getNet]
            set present_at [net_arrival $present]
            # what the register's own wire and load add behind its driver
            set own [expr {$at - $present_at - $wire_ps_per_um * [distance $present $x $y]}]
            set best_error [expr {abs($offset)}]
            set best ""
            foreach net [branch_nets [root $present]] {
                if {$net eq $present} continue
                if {[dict exists $added $net] && [dict get $added $net] >= $net_additions} continue
                set reach [distance $net $x $y]
                if {$reach > $reach_um} continue
                set net_at [net_arrival $net]
                if {$net_at eq ""} continue
                set error [expr {abs($net_at + $own + $wire_ps_per_um * $reach - $mean)}]
                if {$error < $best_error} {
                    set best_error $error
                    set best [list net $net]
                }
            }
            if {$offset < 0} {
                foreach count {1 2} {
                    set error [expr {abs($at + $count * $buffer_ps - $mean)}]
                    if {$error < $best_error} {
                        set best_error $error
                        set best [list buffers $count]
                    }
                }
            }
            if {$best eq ""} continue
            lassign $best kind value
            if {$kind eq "net"} {
                $iterm disconnect
                $iterm connect $value
                dict incr added $value
            } else {
                buffer_pin $iterm $value
            }
            incr changed
        }
    }
    return $changed
}

proc port_balance::report {registers label {tolerance 1e9}} {
    dict for {clock pins} [latencies] {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set worst 0.0
        set worst_name ""
        set count 0
        set by_instance [pins_by_instance $pins]
        foreach name [dict get $registers $clock] {
            if {![dict exists $by_instance $name]} continue
            set pin_name [dict get $by_instance $name]
            incr count
            set offset [expr {[dict get $pins $pin_name] - $mean}]
            if {abs($offset) > $tolerance} {
                set net [[sta::sta_to_db_inst [get_cells $name]] findITerm [lindex [split $pin_name /] end]]
                puts [format "port registers %s: %s %+.1f ps on %s" $label $name $offset [[$net getNet] getName]]
            }
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_name $name
            }
        }
        puts [format "port registers %s: %s, %d registers, mean %.1f ps, largest offset %+.1f ps (%s)" \
            $label $clock $count $mean $worst $worst_name]
    }
}

proc balance_port_registers {clocks tolerance} {
    set names [port_balance::port_registers $clocks {scan_en test_mode}]
    # registers by clock
    set registers {}
    foreach clock $clocks {
        dict set registers $clock {}
    }
    set latencies [port_balance::latencies]
    dict for {clock pins} $latencies {
        set by_instance [port_balance::pins_by_instance $pins]
        foreach name $names {
            if {[dict exists $by_instance $name]} {
                dict lappend registers $clock $name
            }
        }
    }
    port_balance::report $registers before
    foreach pass {1 2 3 4} {
        set changed [port_balance::pass $registers $tolerance]
        puts "port registers: pass $pass changed $changed"
        if {!$changed} break
        estimate_parasitics -placement
    }
    port_balance::report $registers after $tolerance
}
