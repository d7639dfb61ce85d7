# usage: openroad -exit -no_init scripts/check_strap_share.tcl
#   environment: CHECK_DB (default build/flow/pdn.odb), STRAP_LIMIT_PCT (default 20, on M6 and M7),
#   STRAP_TABLE (optional, a table of every layer is written there), STRAP_RUN (the run that the table names)
#
# A track counts as taken wherever a minimum-width wire on it would touch or come
# closer to a supply shape than the spacing that the shape's width calls for. Supply
# shapes are the rails and straps and the landing pads of their vias, since a via stack
# from M2 to M5 takes M3 and M4 tracks as well. The share of a layer is the taken length
# over the length of all its tracks inside the core.

source flow/lib.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/pdn.odb"}]
set limit_pct [expr {[info exists ::env(STRAP_LIMIT_PCT)] ? $::env(STRAP_LIMIT_PCT) : 20}]
set table [expr {[info exists ::env(STRAP_TABLE)] ? $::env(STRAP_TABLE) : ""}]
set run [expr {[info exists ::env(STRAP_RUN)] ? $::env(STRAP_RUN) : [file tail $database]}]
set limited_layers {M6 M7}

if {![file exists $database]} {
    error "check_strap_share: $database not found"
}
read_db $database
set tech [ord::get_db_tech]
set core [[block] getCoreArea]

# union length of intervals
proc covered {intervals} {
    set total 0
    set reach ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {$reach eq "" || $low > $reach} {
            incr total [expr {$high - $low}]
            set reach $high
        } elseif {$high > $reach} {
            incr total [expr {$high - $reach}]
            set reach $high
        }
    }
    return $total
}

# supply shapes by layer, via pads included
set boxes {}
set counts {}
foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                dict lappend boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                dict incr counts "[[$box getTechLayer] getName] wires"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            foreach part [$via getBoxes] {
                set layer [$part getTechLayer]
                if {[$layer getType] ne "ROUTING"} continue
                dict lappend boxes [$layer getName] [list [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                                                          [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                dict incr counts "[$layer getName] pads"
            }
        }
    }
}
if {![dict size $boxes]} {
    error "check_strap_share: $database has no supply straps"
}

set failed {}
set rows {}
puts [format "%-5s %8s %10s %8s %8s %8s" layer tracks direction wires pads share]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [[block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "check_strap_share: $name has no tracks"
    }

    # tracks inside the core, across and along
    if {$vertical} {
        set positions [$grid getGridX]
        lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_low across_high along_low along_high
    } else {
        set positions [$grid getGridY]
        lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_low across_high along_low along_high
    }
    set tracks [lsort -integer [lmap position $positions {
        if {$position < $across_low || $position > $across_high} continue
        set position
    }]]
    set track_count [llength $tracks]
    if {$track_count < 2} {
        error "check_strap_share: $name has no tracks inside the core"
    }
    set total_length [expr {double($track_count) * ($along_high - $along_low)}]

    # supply shapes, widened by the keep-out of a track wire
    set shapes {}
    if {![dict exists $boxes $name]} {
        dict set boxes $name {}
    }
    foreach box [dict get $boxes $name] {
        lassign $box x_low y_low x_high y_high
        if {$vertical} {
            set shape [list $x_low $x_high $y_low $y_high]
        } else {
            set shape [list $y_low $y_high $x_low $x_high]
        }
        lassign $shape low high start end
        set spacing [$layer getSpacing [expr {min($high - $low, $end - $start)}]]
        set keepout [expr {$spacing + [$layer getWidth] / 2}]
        set start [expr {max($start - $spacing, $along_low)}]
        set end [expr {min($end + $spacing, $along_high)}]
        if {$end <= $start} continue
        lappend shapes [list [expr {$low - $keepout}] [expr {$high + $keepout}] $start $end]
    }
    set shapes [lsort -integer -index 0 $shapes]
    set shape_count [llength $shapes]

    # Sweep across the tracks, one slab per run of equal shape sets. Shapes enter the
    # active list at their low edge and leave it at their high edge, because a layer
    # of via pads has tens of thousands of shapes.
    set edges [lsort -integer -unique [concat {*}[lmap shape $shapes { lrange $shape 0 1 }]]]
    set taken 0.0
    set track_index 0
    set active {}
    set next 0
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set slab_low [lindex $edges $index]
        set slab_high [lindex $edges [expr {$index + 1}]]
        while {$next < $shape_count && [lindex $shapes $next 0] <= $slab_low} {
            lappend active [lindex $shapes $next]
            incr next
        }
        set active [lmap shape $active {
            if {[lindex $shape 1] <= $slab_low} continue
            set shape
        }]
        while {$track_index < $track_count && [lindex $tracks $track_index] < $slab_low} {
            incr track_index
        }
        set first $track_index
        while {$track_index < $track_count && [lindex $tracks $track_index] < $slab_high} {
            incr track_index
        }
        if {$track_index == $first || ![llength $active]} continue
        set intervals [lmap shape $active { lrange $shape 2 3 }]
        set taken [expr {$taken + ($track_index - $first) * double([covered $intervals])}]
    }

    set share [expr {100.0 * $taken / $total_length}]
    set wires [expr {[dict exists $counts "$name wires"] ? [dict get $counts "$name wires"] : 0}]
    set pads [expr {[dict exists $counts "$name pads"] ? [dict get $counts "$name pads"] : 0}]
    # mean pitch, since the M2 tracks follow the cell rows, seven to a row
    set pitch [expr {[microns [expr {[lindex $tracks end] - [lindex $tracks 0]}]] / ($track_count - 1)}]
    set direction [expr {$vertical ? "vertical" : "horizontal"}]
    puts [format "%-5s %8d %10s %8d %8d %7.2f%%" $name $track_count $direction $wires $pads $share]
    lappend rows [list $name $direction $pitch $track_count $wires $pads $share]
    if {$name in $limited_layers && $share > $limit_pct} {
        lappend failed [format "%s %.2f%%" $name $share]
    }
}

# table for the specification
if {$table ne ""} {
    set rule "=====  ==========  ==========  ======  ========  =========  ======"
    set lines [list ".. generated by make track-share from [file tail $database] of $run" "" \
                   "Measured by ``make track-share`` on [file tail $database] of $run." "" $rule \
                   [format "%-5s  %-10s  %-10s  %-6s  %-8s  %-9s  %s" Layer Direction "Pitch (um)" Tracks Wires "Via pads" Share] $rule]
    foreach row $rows {
        lassign $row name direction pitch track_count wires pads share
        lappend lines [format "%-5s  %-10s  %-10.3f  %-6d  %-8d  %-9d  %.2f%%" $name $direction $pitch $track_count $wires $pads $share]
    }
    lappend lines $rule
    file mkdir [file dirname $table]
    set handle [open $table w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "check_strap_share: wrote $table"
}

if {[llength $failed]} {
    error "check_strap_share: straps over $limit_pct% of the tracks on [join $failed {, }]"
}
puts "check_strap_share: M6 and M7 within $limit_pct%"
