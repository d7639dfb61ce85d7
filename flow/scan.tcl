# Scan insertion by odb. Yosys maps every flip-flop to DFFHQN, which has a scan twin
# (SDFH) with the same D, CLK and QN. The chains therefore invert at every stage.

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc connect_term {inst term_name net} {
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $term_name"
    }
    $iterm disconnect
    $iterm connect $net
}

# swap every DFFHQN for its SDFH twin, scan enable on scan_en
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {term net} $nets {
            connect_term $scan_flop $term $net
        }
        connect_term $scan_flop SE $scan_enable
        incr swapped
    }
    global_connect
    puts "scan: $swapped flip-flops swapped for scan flip-flops"
    return $swapped
}

# the flop that a scan flop's QN drives, directly or through one inverter or buffer
proc follower {inst candidates} {
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        return ""
    }
    set reached [list $output]
    foreach iterm [$output getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(INV|BUF)} [$master getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            foreach other [[$iterm getInst] getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                    lappend reached [$other getNet]
                }
            }
        }
    }
    foreach net $reached {
        foreach iterm [$net getITerms] {
            set next [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $candidates [$next getName]]} {
                return $next
            }
        }
    }
    return ""
}

# Stitch chains by location after global placement. The flops of each clock are
# ordered along horizontal bands, alternately west to east and east to west, and the
# order is cut into chains of equal length. A synchroniser's first stage is always
# followed by its own second stage, so no chain ends on a first stage.
proc stitch_scan_chains {chain_plan sync_list_file} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set band [expr {round(10.8 * $units)}]

    set sync_names {}
    set handle [open $sync_list_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
            dict set sync_names $name 1
        }
    }
    close $handle

    # scan flops by the clock port that reaches them
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }

    set chain_index 0
    set chains {}
    foreach {clock chain_count} $chain_plan {
        if {![dict exists $flops $clock]} {
            error "no scan flop on clock $clock"
        }
        set members [dict get $flops $clock]
        set synchronisers {}
        foreach inst $members {
            if {[dict exists $sync_names [string map {\\ {}} [$inst getName]]]} {
                dict set synchronisers [$inst getName] $inst
            }
        }

        # units of the order: a single flop, or a first stage with its second stage
        set seconds {}
        set firsts {}
        dict for {name inst} $synchronisers {
            set next [follower $inst $synchronisers]
            if {$next ne ""} {
                dict set firsts $name $next
                dict set seconds [$next getName] 1
            }
        }
        set units_list {}
        foreach inst $members {
            set name [$inst getName]
            if {[dict exists $seconds $name]} continue
            lassign [$inst getLocation] x y
            set row [expr {$y / $band}]
            set key [expr {$row % 2 ? -$x : $x}]
            set unit [list $inst]
            if {[dict exists $firsts $name]} {
                lappend unit [dict get $firsts $name]
            }
            lappend units_list [list $row $key $unit]
        }
        set units_list [lsort -integer -index 1 $units_list]
        set units_list [lsort -integer -index 0 $units_list]

        # cut into chains of about equal length
        set total [llength $members]
        set taken 0
        set next_unit 0
        for {set part 0} {$part < $chain_count} {incr part} {
            set goal [expr {($part + 1) * $total / $chain_count}]
            set chain {}
            while {$taken < $goal && $next_unit < [llength $units_list]} {
                set unit [lindex $units_list $next_unit 2]
                incr next_unit
                lappend chain {*}$unit
                incr taken [llength $unit]
            }
            if {![llength $chain]} {
                error "scan chain $chain_index on $clock is empty"
            }
            lappend chains $chain_index $clock $chain
            incr chain_index
        }
    }

    # scan_in, the chain, scan_out
    foreach {index clock chain} $chains {
        set input [$block findBTerm "scan_in\[$index\]"]
        set output [$block findBTerm "scan_out\[$index\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "no scan port for chain $index"
        }
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $input connect $previous
        }
        foreach inst $chain {
            connect_term $inst SI $previous
            set previous [[$inst findITerm QN] getNet]
        }
        set old [$output getNet]
        $output disconnect
        $output connect $previous
        if {$old ne "NULL"} {
            remove_dead_net $old
        }
        puts "scan: chain $index on $clock, [llength $chain] flops"
    }
    return [expr {[llength $chains] / 3}]
}

# A net that lost its last load goes, with the buffers and ties that drove only it.
# The tied scan outputs otherwise keep their port names on the old nets, and the
# written netlist shows two drivers on every scan_out bit.
proc remove_dead_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"
                && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [unique_by_name $inputs] {
        remove_dead_net $input
    }
}

# Database objects once each, in the order of their names. A Tcl handle names the
# object's address, so sorting handles orders by address, which differs between runs,
# and the order of removal then decides how later objects are numbered.
proc unique_by_name {objects} {
    set by_name {}
    foreach object $objects {
        dict set by_name [$object getName] $object
    }
    set sorted {}
    foreach name [lsort [dict keys $by_name]] {
        lappend sorted [dict get $by_name $name]
    }
    return $sorted
}

# the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# tie cells left without a load after the scan outputs moved
proc remove_idle_ties {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} continue
        set loads 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
        }
    }
}
