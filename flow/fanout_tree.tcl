# Planned fanout trees for the test control inputs.
#
# scan_en reaches every scan flip-flop and test_mode every clock gate and reset bypass.
# Left to repair, such a net becomes a long chain of large buffers, whose far end sees
# the sum of every stage. This builds the tree by region instead: the sinks are split
# in halves along the longer side of their bounding box until no group holds more than
# a leaf's share, each group gets a buffer at its centre, and the buffers are grouped the
# same way, level by level, until a few remain; a root buffer beside the port drives
# those. Every sink is then the same number of stages from the port, and each stage
# drives a short, local net. The buffers are placed at their groups' centres and
# legalized with the rest of the placement.

namespace eval fanout_tree {
    variable leaf_master BUFx8_ASAP7_75t_L
    variable branch_master BUFx12f_ASAP7_75t_L
    variable root_master BUFx16f_ASAP7_75t_L
    variable built 0
}

# {iterm x y} for each load of a net, in database units
proc fanout_tree::loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend result [list $iterm $x $y]
    }
    return $result
}

# groups of at most size items, split in halves along the longer side
proc fanout_tree::split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                   [split_groups [lrange $sorted $half end] $size]]
}

# one buffer for a group: created at the group's centre, the group's iterms moved onto
# its output; returns {input_iterm x y}
proc fanout_tree::buffer_group {name_base master_name group} {
    variable built
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {round($sum_x / [llength $group])}]
    set y [expr {round($sum_y / [llength $group])}]
    set buffer [odb::dbInst_create $block $master ${name_base}_buf_$built]
    set output [odb::dbNet_create $block ${name_base}_net_$built]
    incr built
    [$buffer findITerm Y] connect $output
    foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

# builds the tree below an input port; leaf_size loads a leaf buffer, branch buffers a
# buffer above them
proc build_fanout_tree {port_name leaf_size branch} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "fanout tree: no port $port_name"
    }
    set net [$bterm getNet]
    set items [fanout_tree::loads $net]
    set sinks [llength $items]
    set base [string map {[ _ ] _} $port_name]_tree
    set level 0
    set size $leaf_size
    set master $fanout_tree::leaf_master
    set stages {}
    while {[llength $items] > $branch || $level == 0} {
        set next {}
        foreach group [fanout_tree::split_groups $items $size] {
            lappend next [fanout_tree::buffer_group ${base}_$level $master $group]
        }
        lappend stages [llength $next]
        set items $next
        set size $branch
        set master $fanout_tree::branch_master
        incr level
    }
    # the root beside the port, inside the core
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set core [$block getCoreArea]
    set master [[ord::get_db] findMaster $fanout_tree::root_master]
    set root_x [expr {min(max($port_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set root_y [expr {min(max($port_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set root [fanout_tree::buffer_group ${base}_root $fanout_tree::root_master $items]
    set root_inst [[lindex $root 0] getInst]
    $root_inst setLocation $root_x $root_y
    [lindex $root 0] connect $net
    puts [format "fanout tree: %s, %d loads, %s buffers by level from the loads, and a root" \
              $port_name $sinks [join $stages " + "]]
}
