source flow/lib.tcl
source flow/scan.tcl
read_timing_libs
read_db $::env(FP_START)
set_parasitics

set block [block]
set db [ord::get_db]

# the cells of release 1.0, which later repair leaves in place
set out [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $out [$inst getName]
}
close $out

# Instance names and the nets of hierarchical names keep their brackets escaped in the
# database; the nets of port bits do not.
proc db_name {raw} {
    return [string map {[ \\[ ] \\]} $raw]
}

proc find_net {raw} {
    set bterm [[block] findBTerm $raw]
    if {$bterm ne "NULL"} {
        set net [$bterm getNet]
    } else {
        set net [[block] findNet [db_name $raw]]
    }
    if {$net eq "NULL"} {
        error "patch: no net $raw"
    }
    return $net
}

proc find_inst {raw} {
    set inst [[block] findInst [db_name $raw]]
    if {$inst eq "NULL"} {
        error "patch: no instance $raw"
    }
    return $inst
}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# the generated patch
set new_insts {}
set new_registers {}
set clock_peers {}
set touched {}

proc patch_net {name} {
    odb::dbNet_create [block] [db_name $name]
}

set is_new {}

proc patch_cell {name master register} {
    if {$register} {
        set master [scan_twin $master]
    }
    set handle [[ord::get_db] findMaster $master]
    if {$handle eq "NULL"} {
        error "patch: no master $master"
    }
    set inst [odb::dbInst_create [block] $handle [db_name $name]]
    lappend ::new_insts $inst
    dict set ::is_new $inst 1
    if {$register} {
        lappend ::new_registers $inst
    }
}

proc patch_connect {cell pin net_name} {
    set iterm [[find_inst $cell] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "patch: $cell has no pin $pin"
    }
    touch [$iterm getNet]
    $iterm disconnect
    set net [find_net $net_name]
    $iterm connect $net
    touch $net
}

proc patch_clock {name peers} {
    dict set ::clock_peers [db_name $name] $peers
}

remove_fillers
global_route -start_incremental
source $::env(FP_PATCH)
puts "patch: [llength $new_insts] cells added, [llength $new_registers] of them scan flip-flops"

# first places: each new cell at the mean of the cells that drive it and that it drives
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

set neighbours {}
foreach inst $new_insts {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
        set input [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
        if {$input && [[$iterm getMTerm] getName] eq "CLK"} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            set other_input [expr {[[$other getMTerm] getIoType] eq "INPUT"}]
            if {$input != $other_input} {
                lappend list [$other getInst]
            }
        }
    }
    dict set neighbours $inst $list
}

set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [location $inst]
    }
}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach pass {1 2 3 4 5 6 7 8 9 10 11 12} {
    set next {}
    foreach inst $new_insts {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach neighbour [dict get $neighbours $inst] {
            if {[llength $neighbour] == 2} {
                set point $neighbour
            } elseif {[dict exists $placed $neighbour]} {
                set point [dict get $placed $neighbour]
            } else {
                continue
            }
            incr sum_x [lindex $point 0]
            incr sum_y [lindex $point 1]
            incr count
        }
        if {$count} {
            dict set next $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    dict for {inst point} $next {
        dict set placed $inst $point
    }
}
foreach inst $new_insts {
    set point [expr {[dict exists $placed $inst] ? [dict get $placed $inst] : $centre}]
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
}

# New loads on a release 1.0 net take the nearest point of its buffer tree, and four or more
# of them share a buffer of their own. Release 1.0 cells are not resized by the ECO, so a
# driver that took all the new loads directly could not be repaired (take_delayed drove 42
# pins at 505 ps in the first run).
proc tree_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend points [list $net [location [$iterm getInst]]]
        }
    }
    set queue [list $net]
    set depth 0
    while {[llength $queue] && $depth < 6} {
        set next {}
        foreach current $queue {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {[dict exists $::is_new $inst] || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
                if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                lappend points [list $output [location $inst]]
                lappend next $output
            }
        }
        set queue $next
        incr depth
    }
    return $points
}

proc nearest_point {points here} {
    set best ""
    set best_gap 0
    foreach point $points {
        set gap [distance [lindex $point 1] $here]
        if {$best eq "" || $gap < $best_gap} {
            set best [lindex $point 0]
            set best_gap $gap
        }
    }
    return $best
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set new_loads {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        if {[string match fp_* [$net getName]]} continue
        dict lappend new_loads [$net getName] $iterm
    }
}
set fanout_buffers 0
set rehomed 0
dict for {name loads} $new_loads {
    set net [$block findNet $name]
    set points [tree_points $net]
    if {![llength $points]} continue
    if {[llength $loads] >= 4} {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [location [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "fp_fanout_$fanout_buffers"]
        set output [odb::dbNet_create $block "fp_fanout_net_$fanout_buffers"]
        set source [nearest_point $points $centre]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        $buffer setLocation {*}$centre
        $buffer setPlacementStatus PLACED
        lappend new_insts $buffer
        dict set is_new $buffer 1
        dict set placed $buffer $centre
        touch $net
        touch $source
        touch $output
        incr fanout_buffers
        continue
    }
    foreach iterm $loads {
        set source [nearest_point $points [location [$iterm getInst]]]
        if {$source ne $net} {
            $iterm disconnect
            $iterm connect $source
            touch $net
            touch $source
            incr rehomed
        }
    }
}
puts "patch: $fanout_buffers fanout buffers for new loads on release 1.0 nets, $rehomed loads moved down a buffer tree"

# clock from the nearest register of release 1.0 on the same clock, and the scan chain
# through it: the new flop goes in ahead of that register
set sync_names {}
set handle [open $::env(FP_SYNC_LIST)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} {
        dict set sync_names [db_name $name] 1
    }
}
close $handle

set scan_inserted 0
set leaf_groups {}
foreach inst $new_registers {
    set here [location $inst]
    set nearest ""
    set best 0
    set nearest_scan ""
    set best_scan 0
    foreach peer_name [dict get $clock_peers [$inst getName]] {
        set peer [find_inst $peer_name]
        set gap [distance $here [location $peer]]
        if {$nearest eq "" || $gap < $best} {
            set nearest $peer
            set best $gap
        }
        if {![regexp {^SDFH} [[$peer getMaster] getName]] || [dict exists $sync_names [$peer getName]]} continue
        if {$nearest_scan eq "" || $gap < $best_scan} {
            set nearest_scan $peer
            set best_scan $gap
        }
    }
    dict lappend leaf_groups [[$nearest findITerm CLK] getNet] $inst
    if {$nearest_scan eq ""} {
        error "patch: no scan flop on the clock of [$inst getName]"
    }
    set scan_input [[$nearest_scan findITerm SI] getNet]
    connect_term $inst SI $scan_input
    connect_term $inst SE [[$nearest_scan findITerm SE] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $output
    }
    connect_term $nearest_scan SI $output
    touch $scan_input
    touch [[$nearest_scan findITerm SE] getNet]
    incr scan_inserted
    puts "patch: [$inst getName] on the clock net of [$nearest getName] ([format %.1f [microns $best]] um),\
        scan ahead of [$nearest_scan getName]"
}

# A leaf that takes more than four new flops gets a copy of its driver, on the same input
# net, for each sixteen of them. The first run hung all 32 footprint copies on one leaf,
# and its clock slew reached 69 ps at TT.
set clock_copies 0
dict for {leaf flops} $leaf_groups {
    set driver ""
    foreach iterm [$leaf getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
        }
    }
    if {[llength $flops] <= 4 || $driver eq "" || ![regexp {^(BUF|HB|ICG|INV)} [[$driver getMaster] getName]]} {
        foreach flop $flops {
            connect_term $flop CLK $leaf
        }
        touch $leaf
        continue
    }
    for {set first 0} {$first < [llength $flops]} {incr first 16} {
        set group [lrange $flops $first [expr {$first + 15}]]
        set copy [odb::dbInst_create $block [$driver getMaster] "fp_clock_$clock_copies"]
        set output [odb::dbNet_create $block "fp_clock_net_$clock_copies"]
        $output setSigType CLOCK
        foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $output
            } else {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
                touch $net
            }
        }
        set sum_x 0
        set sum_y 0
        foreach flop $group {
            connect_term $flop CLK $output
            lassign [location $flop] x y
            incr sum_x $x
            incr sum_y $y
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        $copy setLocation {*}$centre
        $copy setPlacementStatus PLACED
        lappend new_insts $copy
        dict set is_new $copy 1
        dict set placed $copy $centre
        touch $output
        puts "patch: [llength $group] new flops on fp_clock_$clock_copies, a copy of [$driver getName] ([[$driver getMaster] getName])"
        incr clock_copies
    }
}
global_connect

# legalization of the new cells with every release 1.0 cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new $inst]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
dict for {inst point} $placed {
    if {[dict exists $is_new $inst]} continue
    if {[location $inst] ne $point} {
        incr moved
    }
}
set displacement 0
foreach inst $new_insts {
    set displacement [expr {max($displacement, [distance [location $inst] [dict get $placed $inst]])}]
}
puts "patch: $moved release 1.0 cells moved, new cells legalized within [format %.1f [microns $displacement]] um"
if {$moved} {
    error "patch: release 1.0 cells moved"
}

# nets of the new cells and of every moved pin lose their wires and are routed again
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
set removed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
global_route -end_incremental -congestion_report_file $build_dir/patch_congestion.rpt
set out [open $build_dir/patch_nets.txt w]
puts $out [join [dict keys $touched] \n]
close $out
puts "patch: [dict size $touched] nets to route, $removed of them had wires"

# access points for the new pins, kept in the database: the patch's route reads them (-no_pin_access),
# since the router computes none for the pins of a held net
pin_access -verbose 1
save_stage patch_placed
