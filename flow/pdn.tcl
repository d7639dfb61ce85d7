source flow/lib.tcl
open_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M5 runs over the rows and the SRAMs alike. M6 and M7 carry signals too, so their
# straps stay under a fifth of the tracks (scripts/check_strap_share.tcl). The VSS and
# VDD straps of M6 and M7 run in pairs at the least spacing of wide metal, and each
# pair is placed so that the bumps of both rails fall on their own straps (bump_sites).
set core [[block] getCoreArea]
set first_column [lindex [bump_sites VSS] 0 0]
set first_row [lindex [bump_sites VSS] 0 1]
set m6_offset [expr {fmod([microns [expr {$first_row - [$core yMin]}]], $strap_pitch)}]
set m7_offset [expr {fmod([microns [expr {$first_column - [$core xMin]}]], $strap_pitch)}]
set pair_spacing [expr {$strap_pair - 0.544}]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.168 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing $pair_spacing -pitch $strap_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing $pair_spacing -pitch $strap_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart where the deck wants 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins run on M4 across each macro and meet the M5 straps above them
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# landing straps at the bumps
# A bump feeds one point, and the two straps through it would carry its whole current
# to the next crossings. Short straps of its rail beside them, from one crossing to
# the next on either side, share that current. pdngen has no straps of a given
# length, so they are drawn here and take the V6 via of the grid.
set landing_offsets {0.616 1.232 1.848}
set half_width [dbu 0.272]
set clearance [dbu $strap_pair]
set reach [expr {[dbu $strap_pitch] + $half_width}]
set grid_via ""
foreach grid_wire [[[block] findNet VDD] getSWires] {
    foreach shape [$grid_wire getWires] {
        if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [[[$shape getBlockVia] getTopLayer] getName] eq "M7"} {
            set grid_via [$shape getBlockVia]
        }
    }
}
if {$grid_via eq ""} {
    error "pdn: no V6 via in the grid"
}

# straps of a layer as {net centre low high width}, low and high along the strap
proc layer_straps {layer_name} {
    set straps {}
    foreach net_name {VDD VSS} {
        foreach wire [[[block] findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                if {$layer_name eq "M7"} {
                    lappend straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$box getDX]]
                } else {
                    lappend straps [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax] [$box getDY]]
                }
            }
        }
    }
    return $straps
}

proc own_strap {straps net_name position} {
    foreach strap $straps {
        lassign $strap owner centre
        if {$owner eq $net_name && abs($centre - $position) <= $::half_width} {
            return $centre
        }
    }
    error "pdn: no $net_name strap through the bump at [microns $position] um"
}

proc clear_of {straps centre low high} {
    foreach strap $straps {
        lassign $strap owner other other_low other_high
        if {$other_high + $::clearance <= $low || $other_low - $::clearance >= $high} continue
        if {abs($other - $centre) < $::clearance} {
            return 0
        }
    }
    return 1
}

set tech [ord::get_db_tech]
set core_span(M7) [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]]
set core_span(M6) [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]]
foreach rail {VDD VSS} {
    set wire [odb::dbSWire_create [[block] findNet $rail] ROUTED]
    set added 0
    foreach site [bump_sites $rail] {
        lassign $site bump_x bump_y
        set column [own_strap [layer_straps M7] $rail $bump_x]
        set row [own_strap [layer_straps M6] $rail $bump_y]
        foreach layer_name {M7 M6} across [list $column $row] along [list $row $column] {
            set layer [$tech findLayer $layer_name]
            lassign $core_span($layer_name) across_min across_max along_min along_max
            set low [expr {max($along - $reach, $along_min)}]
            set high [expr {min($along + $reach, $along_max)}]
            set straps [layer_straps $layer_name]
            foreach offset $landing_offsets {
                foreach side {1 -1} {
                    set centre [expr {$across + $side * [dbu $offset]}]
                    if {$centre - $half_width < $across_min || $centre + $half_width > $across_max} continue
                    if {![clear_of $straps $centre $low $high]} continue
                    if {$layer_name eq "M7"} {
                        odb::dbSBox_create $wire $layer [expr {$centre - $half_width}] $low [expr {$centre + $half_width}] $high STRIPE
                    } else {
                        odb::dbSBox_create $wire $layer $low [expr {$centre - $half_width}] $high [expr {$centre + $half_width}] STRIPE
                    }
                    lappend straps [list $rail $centre $low $high [expr {2 * $half_width}]]
                    incr added
                    break
                }
            }
        }
    }

    # a via at every crossing of the rail's M6 and M7 straps that has none yet
    set vias 0
    set taken {}
    foreach wire_of_net [[[block] findNet $rail] getSWires] {
        foreach box [$wire_of_net getWires] {
            if {[$box isVia] && [$box getBlockVia] eq $grid_via} {
                dict set taken [join [$box getViaXY] ,] 1
            }
        }
    }
    set rows [lmap strap [layer_straps M6] {
        if {[lindex $strap 0] ne $rail || [lindex $strap 4] != 2 * $half_width} continue
        set strap
    }]
    foreach column [layer_straps M7] {
        lassign $column owner x column_low column_high width
        if {$owner ne $rail || $width != 2 * $half_width} continue
        foreach row $rows {
            lassign $row - y row_low row_high
            if {$y - $half_width < $column_low || $y + $half_width > $column_high} continue
            if {$x - $half_width < $row_low || $x + $half_width > $row_high} continue
            if {[dict exists $taken $x,$y]} continue
            dict set taken $x,$y 1
            odb::dbSBox_create $wire $grid_via $x $y STRIPE
            incr vias
        }
    }
    puts "pdn: $rail landing straps $added, vias $vias"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
