# usage: openroad -exit -no_init scripts/pin_table.tcl
#   environment: PIN_DB (default build/flow/final.odb), PIN_SOURCES (default
#   signoff/gunsan_ogd.sources.toml), PIN_OUT (default doc/pins.rst), PIN_RUN (the run that the file names)
#
# doc/integration.rst includes the three parts of the output (signal pins, supply
# pins, pin list) by the comment line before each.

source flow/lib.tcl

set database [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$build_dir/final.odb"}]
set sources [expr {[info exists ::env(PIN_SOURCES)] ? $::env(PIN_SOURCES) : "signoff/gunsan_ogd.sources.toml"}]
set output [expr {[info exists ::env(PIN_OUT)] ? $::env(PIN_OUT) : "doc/pins.rst"}]
set run [expr {[info exists ::env(PIN_RUN)] ? $::env(PIN_RUN) : [file tail $database]}]
set rails {VDD VSS}

foreach file [list $database $sources] {
    if {![file exists $file]} {
        error "pin_table: $file not found"
    }
}
read_db $database
set die [[block] getDieArea]

proc um {value} {
    return [format %.3f [microns $value]]
}

# a simple reStructuredText table, widths from the content
proc table {header rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {![llength $row]} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap width $widths cell $row { format "%-*s" $width $cell }] "  "]]
    }
    lappend lines $rule
    return $lines
}

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 110} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    return [concat $lines [list $line]]
}

# signal pins, placed on an edge
set pins {}
set shapes {}
foreach port [[block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set placed [$port getBPins]
    if {[llength $placed] != 1 || [[lindex $placed 0] getPlacementStatus] eq "NONE"} {
        error "pin_table: $name has [llength $placed] placed pins, not one"
    }
    set boxes [[lindex $placed 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "pin_table: $name has [llength $boxes] shapes, not one"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] == [$die yMin]} {
        set edge south
        set along $x
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box xMin] == [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
        set along $y
    } else {
        error "pin_table: $name lies on no edge of the die"
    }
    set direction [string tolower [$port getIoType]]
    lappend pins [list $edge $along $name $direction [[$box getTechLayer] getName] [um $x] [um $y]]
    dict incr shapes "[um [$box getDX]] x [um [$box getDY]] um"
}
if {![llength $pins]} {
    error "pin_table: $database has no signal pins"
}

# edges in the order of the interface document, each west to east or south to north
set ordered {}
set counts {}
foreach edge {south north west east} {
    set on_edge [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
    if {[llength $on_edge]} {
        dict set counts $edge [llength $on_edge]
    }
    lappend ordered {*}$on_edge
}

# groups of neighbouring pins of one port
set groups {}
set previous ""
foreach pin $ordered {
    lassign $pin edge along name direction layer x y
    set port [regsub {\[\d+\]$} $name ""]
    set bit [expr {[regexp {\[(\d+)\]$} $name -> index] ? $index : ""}]
    if {[list $edge $port] ne $previous} {
        lappend groups [dict create port $port edge $edge direction $direction layer $layer \
                            first_bit $bit first $along count 0]
        set previous [list $edge $port]
    }
    set group [lindex $groups end]
    dict set group last_bit $bit
    dict set group last $along
    dict incr group count
    lset groups end $group
}
set group_rows {}
foreach group $groups {
    dict with group {
        set bits [expr {$count == 1 ? "" : "\[$first_bit\] to \[$last_bit\]"}]
        set pitch [expr {$count == 1 ? "" : [format %.3f [expr {[microns [expr {$last - $first}]] / ($count - 1)}]]}]
        lappend group_rows [list $port $bits $direction $edge $layer [um $first] [um $last] $pitch]
    }
}

# supply pins
set supply_rows {}
foreach rail $rails {
    set net [[block] findNet $rail]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} {
        error "pin_table: no supply port $rail"
    }
    set by_layer {}
    foreach port [$net getBTerms] {
        foreach placed [$port getBPins] {
            foreach box [$placed getBoxes] {
                dict lappend by_layer [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![dict size $by_layer]} {
        error "pin_table: $rail has no pin shapes"
    }
    dict for {layer boxes} $by_layer {
        set boxes [lsort -integer -index 0 $boxes]
        lassign [lindex $boxes 0] x_low y_low x_high y_high
        set pitch [expr {[llength $boxes] > 1 ? [microns [expr {[lindex $boxes 1 0] - $x_low}]] : 0}]
        lappend supply_rows [list $rail $layer [llength $boxes] [um [expr {$x_high - $x_low}]] [format %.2f $pitch] \
                                 [um [expr {($x_low + $x_high) / 2}]] \
                                 [um [expr {([lindex $boxes end 0] + [lindex $boxes end 2]) / 2}]] \
                                 "[um $y_low] to [um $y_high]"]
    }
}

# feed points of the bumps, as written by scripts/fp_bumps.tcl
set handle [open $sources r]
set source_lines [split [read $handle] "\n"]
close $handle
set points {}
set rail ""
foreach line $source_lines {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\.sources\]\s*$} $line]} continue
    if {[regexp {^\s*(\w+)\s*=\s*\[\s*$} $line -> rail]} continue
    if {[regexp {^\s*\]\s*$} $line]} {
        set rail ""
        continue
    }
    if {$rail ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]\s*,?\s*$} $line -> layer x y]} {
        dict lappend points $rail [list $layer $x $y]
        continue
    }
    error "pin_table: $sources: line not understood: $line"
}
set feed_lines {}
foreach rail $rails {
    if {![dict exists $points $rail]} {
        error "pin_table: $sources has no feed points of $rail"
    }
    set rail_points [dict get $points $rail]
    set layers [lsort -unique [lmap point $rail_points { lindex $point 0 }]]
    set columns [lsort -real -unique [lmap point $rail_points { lindex $point 1 }]]
    set rows [lsort -real -unique [lmap point $rail_points { lindex $point 2 }]]

    # Points under one 16 um pad are closer than that in both directions, and
    # points of neighbouring bumps lie at least 34 um apart.
    set bumps {}
    foreach point $rail_points {
        lassign $point layer x y
        set joined {}
        set merged [list $point]
        foreach bump $bumps {
            set near 0
            foreach other $bump {
                if {abs([lindex $other 1] - $x) <= 16.0 && abs([lindex $other 2] - $y) <= 16.0} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend merged {*}$bump
            } else {
                lappend joined $bump
            }
        }
        set bumps [concat $joined [list $merged]]
    }

    set line "$rail is fed at [llength $rail_points] points of [file tail $sources] on [join $layers {, }] under [llength $bumps] bumps"
    if {[llength $rail_points] == [llength $columns] * [llength $rows]} {
        append line ", every crossing of x = [join $columns {, }] and y = [join $rows {, }] um."
    } else {
        append line ": [join [lmap point $rail_points { format "(%s, %s)" [lindex $point 1] [lindex $point 2] }] {, }] um."
    }
    lappend feed_lines {*}[wrap $line] ""
}

# output
set lines [list ".. generated by make pin-table from [file tail $database] of $run and $sources" "" ".. signal pins" ""]
set edge_counts [join [lmap {edge count} $counts { string cat "$count on the $edge edge" }] ", "]
lappend lines {*}[wrap "Read by ``make pin-table`` from [file tail $database] of $run.\
    The block has [llength $pins] signal pins, $edge_counts. Every pin shape is [join [dict keys $shapes] {, }],\
    placed against the die edge. Coordinates are pin centres in um from the lower left corner of the die, which is\
    [um [$die dx]] x [um [$die dy]] um, and a group runs from its first to its last pin along the edge, in x on the\
    south and north edges."] ""
lappend lines {*}[table {Port Bits Direction Edge Layer From To Pitch} $group_rows] ""
lappend lines ".. supply pins" ""
lappend lines {*}[table {Rail Layer Shapes Width Pitch "First x" "Last x" "Extent in y"} $supply_rows] ""
lappend lines {*}$feed_lines
lappend lines ".. pin list" ""
lappend lines {*}[table {Pin Direction Edge Layer x y} [lmap pin $ordered {
    lassign $pin edge along name direction layer x y
    list $name $direction $edge $layer $x $y
}]]

file mkdir [file dirname $output]
set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
puts "pin_table: [llength $pins] signal pins, [llength $supply_rows] supply pin groups, wrote $output"
