source flow/lib.tcl

read_technology
read_timing_libs
read_verilog $synth_netlist
link_design $design_top

# Frozen outline
# The core and die were set at RTL freeze from that netlist's area (9,557.6 um2 of cells
# and 23,788.6 um2 of SRAM at 52%, 1.6:1, long edge south; doc/spec.rst, Floorplan), and
# stay fixed from then on. The width is on the site and M5 grids and the height on the
# rows and the M4 grid, so that SRAMs flush with the north edge have their pins on track.
# The utilization that the present netlist reaches in them is reported.
set core_width 320.544
set core_height 200.88
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_layer_tracks

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set core_centre [expr {$margin + $core_width / 2}]

# grid SRAMs
# Each bank is one row of its group: copy 0 mirrored with its pins east, a channel
# for the bank slice, copy 1 with its pins west. Banks 0 and 1 are the west group,
# banks 2 and 3 the east group, bank 0 and 2 in the north rows.
set grid_width 33.25
set grid_height 84.0
set slice_channel 24.0
set row_gap 4.32
set group_width [expr {2 * $grid_width + $slice_channel}]
set group_left(0) $core_left
set group_left(1) [expr {$core_right - $group_width}]
set row_bottom(0) [expr {$core_top - $grid_height}]
set row_bottom(1) [expr {$core_top - 2 * $grid_height - $row_gap}]

set grid_rams {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x256"} continue
    if {![regexp {u_slice(\d)\.u_copy(\d)\.} [$inst getName] -> bank copy]} {
        error "grid SRAM [$inst getName] is in no known bank slice"
    }
    set left $group_left([expr {$bank / 2}])
    set bottom $row_bottom([expr {$bank % 2}])
    if {$copy == 0} {
        place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation MY
    } else {
        place_macro -macro_name [$inst getName] -location [list [expr {$left + $grid_width + $slice_channel}] $bottom] -orientation R0
    }
    lappend grid_rams $inst
}
if {[llength $grid_rams] != 8} {
    error "expected 8 grid SRAMs, found [llength $grid_rams]"
}

# bitmap SRAMs
# A 2 x 2 cluster in the centre, its pins facing the arbiter channel between the
# columns. Banks 0 and 1 are the north pair, banks 0 and 2 the west column.
set bitmap_width 16.72
set bitmap_height 21.6
set arbiter_channel 16.2
set bitmap_gap 2.16
set cluster_top [expr {$core_top - 30.24}]
set bitmap_left(0) [expr {$core_centre - $arbiter_channel / 2 - $bitmap_width}]
set bitmap_left(1) [expr {$core_centre + $arbiter_channel / 2}]
set bitmap_bottom(0) [expr {$cluster_top - $bitmap_height}]
set bitmap_bottom(1) [expr {$cluster_top - 2 * $bitmap_height - $bitmap_gap}]

set bitmap_rams {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
    if {![regexp {u_bmbank(\d)\.} [$inst getName] -> bank]} {
        error "bitmap SRAM [$inst getName] is in no known bitmap bank"
    }
    set column [expr {$bank % 2}]
    set location [list $bitmap_left($column) $bitmap_bottom([expr {$bank / 2}])]
    place_macro -macro_name [$inst getName] -location $location -orientation [expr {$column == 0 ? "MY" : "R0"}]
    lappend bitmap_rams $inst
}
if {[llength $bitmap_rams] != 4} {
    error "expected 4 bitmap SRAMs, found [llength $bitmap_rams]"
}

foreach inst [concat $grid_rams $bitmap_rams] {
    $inst setPlacementStatus FIRM
}

# Rows are cut 1 um beside the macros and 2.2 um above and below them, which also
# clears the 4.32 um gaps between stacked SRAMs. Cells there would be far from any
# logic, and the short rows would need taps of their own.
cut_rows -halo_width_x 1.0 -halo_width_y 2.2

# taps every 25 um, and at both ends of every row
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
proc place_edge_pins {names edge left pitch} {
    set die [[block] getDieArea]
    set y [expr {$edge eq "south" ? [microns [$die yMin]] + 0.12 : [microns [$die yMax]] - 0.12}]
    set x $left
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# south edge: ingress west of egress, the NoC bridge's order
set stream_pins [concat [bus s_axis_tdata 256] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser \
                     [bus m_axis_tdata 128] m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tid m_axis_tuser]
set stream_pitch 0.288
place_edge_pins $stream_pins south \
    [expr {round(($core_centre - [llength $stream_pins] * $stream_pitch / 2) / 0.048) * 0.048 + 0.012}] $stream_pitch

# north edge: scan inputs, test, AHB-Lite, clocks and resets, scan outputs, clk_core at the centre
set bus_pins [concat hsel [bus haddr 12] [bus htrans 2] hwrite [bus hsize 3] [bus hburst 3] [bus hprot 4] \
                  hmastlock hready [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
set west_pins [concat [bus scan_in 16] scan_en test_mode $bus_pins hclk hresetn]
set east_pins [concat rst_core_n [bus scan_out 16]]
set north_pitch 0.384
set clock_x [expr {round(($core_centre - 0.012) / 0.048) * 0.048 + 0.012}]
place_edge_pins $west_pins north [expr {$clock_x - [llength $west_pins] * $north_pitch}] $north_pitch
place_edge_pins clk_core north $clock_x $north_pitch
place_edge_pins $east_pins north [expr {$clock_x + $north_pitch}] $north_pitch

save_stage floorplan
