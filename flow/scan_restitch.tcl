# the SI pins that a net reaches, directly or through buffers
proc scan_inputs_reached {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set term [[$iterm getMTerm] getName]
            if {$term eq "SI"} {
                lappend found $iterm
            } elseif {[[$iterm getMTerm] getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# The scan output's own load on the path from a net to its port: the port itself, or
# the input of the buffer that drives the port. Buffers between them may also drive
# functional loads, so only this last load ever moves to another flop.
proc port_load {net port_name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port_name} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach bterm [$output getBTerms] {
            if {[$bterm getName] eq $port_name} {
                return $iterm
            }
        }
        set deeper [port_load $output $port_name]
        if {$deeper ne ""} {
            return $deeper
        }
    }
    return ""
}

# Restitch each chain after the clock tree, in the order of its clock leaves. Stitching
# by location put neighbours on the chain behind different clock gates and leaves, so
# the short SI paths between them saw the full skew between branches and needed
# thousands of hold buffers. Each chain keeps its flops, scan ports and synchroniser
# pairs; its flops are grouped by the net on their clock pins, the groups are ordered
# along the same bands as before by their centres, and the flops of a group follow one
# another, so most SI paths start and end on one leaf.
proc restitch_by_clock_leaf {chain_count sync_list_file} {
    set block [ord::get_db_block]
    set band [expr {round(10.8 * [$block getDbUnitsPerMicron])}]
    set sync_names {}
    set handle [open $sync_list_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
            dict set sync_names $name 1
        }
    }
    close $handle

    set boundaries_before 0
    set boundaries_after 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set input [$block findBTerm "scan_in\[$index\]"]
        set output_name "scan_out\[$index\]"

        # the chain as stitched
        set chain {}
        set entry ""
        set net [$input getNet]
        while 1 {
            set reached [scan_inputs_reached $net]
            if {[llength $reached] == 0} break
            if {[llength $reached] > 1} {
                error "scan chain $index forks after [llength $chain] flops"
            }
            set iterm [lindex $reached 0]
            if {$entry eq ""} {
                set entry [$iterm getNet]
            }
            lappend chain [$iterm getInst]
            set net [[[$iterm getInst] findITerm QN] getNet]
        }
        set exit [port_load $net $output_name]
        if {$exit eq ""} {
            error "scan chain $index does not end on $output_name"
        }

        # units: a flop, or a synchroniser's first stage with its second
        set units {}
        for {set position 0} {$position < [llength $chain]} {incr position} {
            set inst [lindex $chain $position]
            set unit [list $inst]
            if {[dict exists $sync_names [string map {\\ {}} [$inst getName]]]
                && $position + 1 < [llength $chain]} {
                set next [lindex $chain [expr {$position + 1}]]
                if {[follower $inst [dict create [$next getName] $next]] eq $next} {
                    lappend unit $next
                    incr position
                }
            }
            lappend units $unit
        }

        # groups by clock leaf, ordered along the bands by their centres
        set groups {}
        set previous_leaf ""
        foreach inst $chain {
            set leaf [[$inst findITerm CLK] getNet]
            if {$leaf ne $previous_leaf} {
                incr boundaries_before
            }
            set previous_leaf $leaf
        }
        foreach unit $units {
            set leaf [[[lindex $unit 0] findITerm CLK] getNet]
            lassign [[lindex $unit 0] getLocation] x y
            set row [expr {$y / $band}]
            dict lappend groups $leaf [list $row [expr {$row % 2 ? -$x : $x}] $unit $x $y]
        }
        set ordered_groups {}
        dict for {leaf members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set sum_x [expr {$sum_x + [lindex $member 3]}]
                set sum_y [expr {$sum_y + [lindex $member 4]}]
            }
            set row [expr {int($sum_y / [llength $members]) / $band}]
            set centre_x [expr {int($sum_x / [llength $members])}]
            set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
            lappend ordered_groups [list $row [expr {$row % 2 ? -$centre_x : $centre_x}] $members]
        }
        set ordered_groups [lsort -integer -index 0 [lsort -integer -index 1 $ordered_groups]]

        # SI pins in the new order, and the scan output on the last flop
        set previous $entry
        set old_nets {}
        set count 0
        foreach group $ordered_groups {
            incr boundaries_after
            foreach member [lindex $group 2] {
                foreach inst [lindex $member 2] {
                    set scan_input [$inst findITerm SI]
                    set old [$scan_input getNet]
                    if {$old ne $previous} {
                        lappend old_nets $old
                        $scan_input disconnect
                        $scan_input connect $previous
                    }
                    set previous [[$inst findITerm QN] getNet]
                    incr count
                }
            }
        }
        if {$count != [llength $chain]} {
            error "scan chain $index restitched with $count of [llength $chain] flops"
        }
        set exit_net [expr {[string match *dbBTerm* $exit] ? [$exit getNet] : [$exit getNet]}]
        if {$exit_net ne $previous} {
            lappend old_nets $exit_net
            $exit disconnect
            $exit connect $previous
        }
        foreach old [unique_by_name $old_nets] {
            if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
                remove_dead_net $old
            }
        }
    }
    puts "scan: restitched $chain_count chains by clock leaf, $boundaries_before leaf changes along the chains before, $boundaries_after after"
}
