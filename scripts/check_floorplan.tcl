# usage: openroad -exit -no_init scripts/check_floorplan.tcl
#   environment: CHECK_DB (default build/flow/place.odb), CHECK_FLOORPLAN_DB (default
#   floorplan.odb beside it), CHECK_SYNC_LIST (default synth_sync.txt beside it)
#
# Holds a placed database to the floorplan and scan targets of the specification:
# utilization, halos and blockages, pin edges and order, macro places and
# orientations, scan chains, SLVT share and routing layers. Every failed item is
# printed, and the script ends in an error if any failed.

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set folder [file dirname $database]
set floorplan_database [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$folder/floorplan.odb"}]
set sync_list [expr {[info exists ::env(CHECK_SYNC_LIST)] ? $::env(CHECK_SYNC_LIST) : "$folder/synth_sync.txt"}]
foreach file [list $database $floorplan_database $sync_list] {
    if {![file exists $file]} {
        error "check_floorplan: $file not found"
    }
}

set target_utilization 52.0
set utilization_tolerance 1.5
set halo 1.0
set slvt_limit_pct 25.0
set chain_clocks {clk_core 14 hclk 2}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

set failures 0
proc verdict {item passed detail} {
    if {!$passed} {
        incr ::failures
    }
    puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $item $detail]
}
proc um {value} {
    return [expr {double($value) / $::units}]
}

# utilization: synthesized standard cells and macros over the core
set synthesized [odb::dbDatabase_create]
odb::read_db $synthesized $floorplan_database
set cell_area 0.0
set macro_area 0.0
foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%%" \
         $utilization $cell_area $macro_area $core_area $target_utilization]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict aspect_ratio [expr {abs($ratio - 1.6) <= 0.03}] [format "%.3f, long edge south" $ratio]

# macros: names, places and orientations
set grid_rams {}
set bitmap_rams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram7_256x256 { lappend grid_rams $inst }
        fakeram7_128x64 { lappend bitmap_rams $inst }
    }
}
verdict macro_count [expr {[llength $grid_rams] == 8 && [llength $bitmap_rams] == 4}] \
    "[llength $grid_rams] grid and [llength $bitmap_rams] bitmap SRAMs"
set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $grid_rams {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![regexp {u_slice(\d)\.u_copy(\d)\.} $name -> bank copy]} {
        verdict grid_sram false "$name is in no bank slice"
        continue
    }
    set west_group [expr {$bank < 2}]
    set north_row [expr {$bank % 2 == 0}]
    set expected [expr {$copy == 0 ? "MY" : "R0"}]
    set problems {}
    if {$orient ne $expected} { lappend problems "orientation $orient, not $expected" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "not fixed" }
    if {$west_group != ([$box xMax] < $core_centre)} { lappend problems "in the wrong group" }
    if {$north_row && [$box yMax] != [$core yMax]} { lappend problems "not against the north edge" }
    if {!$north_row && [$box yMax] >= [$core yMax]} { lappend problems "in the north row" }
    verdict "grid_sram" [expr {![llength $problems]}] "bank $bank copy $copy $orient [join $problems {, }]"
}
foreach inst $bitmap_rams {
    set name [$inst getName]
    if {![regexp {u_bmbank(\d)\.} $name -> bank]} {
        verdict bitmap_sram false "$name is in no bitmap bank"
        continue
    }
    set box [$inst getBBox]
    set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    set west [expr {[$box xMax] <= $core_centre}]
    set ok [expr {[$inst getOrient] eq $expected && $west == ($bank % 2 == 0)}]
    verdict bitmap_sram $ok "bank $bank [$inst getOrient], pins facing the arbiter channel"
}
set overlaps {}
set macros [concat $grid_rams $bitmap_rams]
for {set first 0} {$first < [llength $macros]} {incr first} {
    set one [[lindex $macros $first] getBBox]
    if {[$one xMin] < [$core xMin] || [$one yMin] < [$core yMin] || [$one xMax] > [$core xMax] || [$one yMax] > [$core yMax]} {
        lappend overlaps "[[lindex $macros $first] getName] outside the core"
    }
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
            lappend overlaps "[[lindex $macros $first] getName] on [[lindex $macros $second] getName]"
        }
    }
}
verdict macro_overlap [expr {![llength $overlaps]}] [join $overlaps {, }]

# halos and blockages: no standard cell within a halo or on a hard blockage
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    set margin [expr {round($halo * $units)}]
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set blockage_count 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockage_count
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout owner left bottom right top
        if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
            lappend intruders "[$inst getName] in $owner"
            break
        }
    }
}
verdict keepouts [expr {![llength $intruders]}] \
    "[llength $intruders] cells inside the $halo um halos or $blockage_count hard blockages [lrange $intruders 0 2]"
set unplaced [llength [lmap inst [$block getInsts] { if {[$inst isPlaced]} continue; set inst }]]
verdict placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# pins: edge, layer and order
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        return ""
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set die $::die
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
            return [list $edge [[$box getTechLayer] getName] $x]
        }
    }
    return ""
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
proc check_edge {item names edge left right} {
    set previous ""
    set problems {}
    foreach name $names {
        set place [pin_place $name]
        if {$place eq ""} {
            lappend problems "$name missing"
            continue
        }
        lassign $place side layer x
        if {$side ne $edge || $layer ne "M5"} { lappend problems "$name on $side $layer" }
        if {$x < $left || $x > $right} { lappend problems "$name outside the span" }
        if {$previous ne "" && $x <= $previous} { lappend problems "$name out of order" }
        set previous $x
    }
    verdict $item [expr {![llength $problems]}] "[llength $names] pins [lrange $problems 0 3]"
}
set stream_pins [concat [bus s_axis_tdata 256] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser \
                     [bus m_axis_tdata 128] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tid m_axis_tuser]
set group_inner_west [$core xMin]
set group_inner_east [$core xMax]
foreach inst $grid_rams {
    set box [$inst getBBox]
    if {[$box xMax] < $core_centre} { set group_inner_west [expr {max($group_inner_west, [$box xMax])}] }
    if {[$box xMin] > $core_centre} { set group_inner_east [expr {min($group_inner_east, [$box xMin])}] }
}
check_edge stream_pins $stream_pins south $group_inner_west $group_inner_east
set bus_pins [concat hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] \
                  hmastlock hready [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
check_edge north_pins [concat [bus scan_in 16] scan_en test_mode $bus_pins hclk hresetn clk_core rst_core_n [bus scan_out 16]] \
    north $group_inner_west $group_inner_east
lassign [pin_place clk_core] - - clock_x
verdict clock_pin [expr {abs($clock_x - $core_centre) <= 2 * $units}] [format "clk_core %.1f um from the centre" [um [expr {abs($clock_x - $core_centre)}]]]
set port_count [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
set expected_ports [expr {[llength $stream_pins] + [llength $bus_pins] + 4 + 2 + 32}]
verdict port_count [expr {$port_count == $expected_ports}] "$port_count ports, $expected_ports expected"

# scan chains
# scan_en reaches thousands of flip-flops through a long chain of repair buffers
proc clock_port {net} {
    for {set depth 0} {$depth < 1024 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} { set input [$driver findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
# the next instance input that a net reaches through buffers and inverters
proc next_scan_input {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set found ""
        set through ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend through [$iterm getInst]
            }
        }
        if {[llength $found] == 1} {
            return [lindex $found 0]
        }
        if {[llength $found] > 1} {
            return "several"
        }
        set next "NULL"
        foreach inst $through {
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT"} { set candidate [$other getNet] }
            }
            if {[next_scan_input $candidate] ne ""} {
                set next $candidate
                break
            }
        }
        set net $next
    }
    return ""
}
proc reaches_port {net port} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[regexp {^(BUF|INV|HB)} [$master getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[[$other getMTerm] getIoType] eq "OUTPUT" && [reaches_port [$other getNet] $port]} { return 1 }
                }
            }
        }
        set net $next
    }
    return 0
}

set sync_names {}
set handle [open $sync_list]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^[^/]+/(.+)$} [string trim $line] -> name]} { dict set sync_names $name 1 }
}
close $handle
proc is_first_stage {inst} {
    if {![dict exists $::sync_names [string map {\\ {}} [$inst getName]]]} { return 0 }
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        set other [$iterm getInst]
        set targets [list $iterm]
        if {[regexp {^(INV|BUF)} [[$other getMaster] getName]]} {
            foreach out [$other getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    set targets [[$out getNet] getITerms]
                }
            }
        }
        foreach target $targets {
            if {[[$target getMTerm] getName] eq "D" && [dict exists $::sync_names [string map {\\ {}} [[$target getInst] getName]]]} {
                return 1
            }
        }
    }
    return 0
}

set on_chain {}
set chain_index 0
foreach {clock count} $chain_clocks {
    for {set part 0} {$part < $count} {incr part} {
        set input [$block findBTerm "scan_in\[$chain_index\]"]
        set problems {}
        set length 0
        set last ""
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            verdict "scan_chain_$chain_index" false "no scan_in\[$chain_index\] net"
            incr chain_index
            continue
        }
        set net [$input getNet]
        while {1} {
            set si [next_scan_input $net]
            if {$si eq "" || $si eq "several"} {
                if {$si eq "several"} { lappend problems "a net feeds several scan inputs" }
                break
            }
            set inst [$si getInst]
            if {[dict exists $on_chain [$inst getName]]} {
                lappend problems "[$inst getName] on two chains"
                break
            }
            dict set on_chain [$inst getName] $chain_index
            incr length
            set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
            if {$flop_clock ne $clock} { lappend problems "[$inst getName] on $flop_clock" }
            set se [[$inst findITerm SE] getNet]
            if {$se eq "NULL" || [clock_port $se] ne "scan_en"} {
                lappend problems "[$inst getName] SE not on scan_en"
            }
            set last $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$last eq ""} {
            lappend problems "empty"
        } else {
            if {![reaches_port $net "scan_out\[$chain_index\]"]} { lappend problems "does not reach scan_out\[$chain_index\]" }
            if {[is_first_stage $last]} { lappend problems "ends on the synchroniser stage [$last getName]" }
        }
        verdict "scan_chain_$chain_index" [expr {![llength $problems]}] "$clock, $length flops [lrange [lsort -unique $problems] 0 2]"
        incr chain_index
    }
}
set off_chain {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
    if {[regexp {^DFF} $master] && ![string match DFFASRHQN* $master]} { lappend plain_flops [$inst getName] }
}
verdict scan_coverage [expr {![llength $off_chain] && ![llength $plain_flops]}] \
    "[dict size $on_chain] flops on chains, [llength $off_chain] scan flops off them, [llength $plain_flops] flops without scan [lrange [concat $off_chain $plain_flops] 0 2]"

# threshold voltage share
set slvt 0
set counted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {100.0 * $slvt / max($counted, 1)}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit_pct}] [format "%.1f%% of %d instances" $slvt_share $counted]

# routing layers: nothing above M7
set routing_layers [lmap layer [$tech getLayers] { if {[$layer getType] ne "ROUTING"} continue; $layer getName }]
set high_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} { incr high_shapes }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_shapes }
        }
    }
}
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {[lindex $routing_layers end] eq "M7" && [llength $routing_layers] == 7 && $top_layer eq "M7" && $high_shapes == 0}] \
    "[join $routing_layers { }], top routing layer $top_layer, $high_shapes shapes above M7"

if {$failures} {
    error "check_floorplan: $failures items failed"
}
puts "check_floorplan: every item passed"
