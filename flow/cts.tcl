source flow/lib.tcl
source flow/clocked_sdc.tcl
source flow/scan.tcl
source flow/scan_restitch.tcl
open_stage place

read_flow_sdc

# SRAM clock pins off the tree
# The tree builder would put the twelve SRAMs on a macro tree of their own, clocked well
# before the registers. They are joined to the register tree afterwards instead.
set block [block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set iterm [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [$iterm getNet]
    $iterm disconnect
}

# Clock gates at the strength of a tree buffer
# The RTL instantiates ICGx1, whose output slew behind a 10 fF branch reached 126 ps at
# the slow corner on the routed layout; its gated registers then came 70 ps after their
# ungated neighbours, and the short scan paths between them missed hold. Each gate is
# sized up to ICGx4 (same pins and function) before the tree is built around it.
set icg_strong [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set icg_sized 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
        $inst swapMaster $icg_strong
        incr icg_sized
    }
}
puts "cts: $icg_sized clock gates sized from ICGx1 to ICGx4"

# clock trees, clk_core and hclk from their ports
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -apply_ndr none
repair_clock_nets
detailed_placement

# scan chains in clock-leaf order
restitch_by_clock_leaf 16 $sync_list
write_db $build_dir/cts_tree.odb

# port budgets follow the built tree
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# late arrival at the slow corner, in ps
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# mean clock arrival at the registers that launch into an SRAM; the registers are
# found once, since the taps change only their arrivals
set launch_pins {}
proc launch_mean {inst_name} {
    if {![dict exists $::launch_pins $inst_name]} {
        set data_pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
        set starts {}
        foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
            if {[get_property $start is_port]} continue
            set driver [get_cells -of_objects $start]
            if {[get_property $driver ref_name] in $::macro_masters} continue
            lappend starts $start
        }
        dict set ::launch_pins $inst_name $starts
    }
    set arrivals {}
    foreach start [dict get $::launch_pins $inst_name] {
        set at [arrival $start]
        if {$at ne "" && $at ne "INF"} {
            lappend arrivals $at
        }
    }
    if {![llength $arrivals]} {
        error "no register launches into $inst_name"
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Registers on port paths
# Port budgets count from the mean clock arrival over all registers of a clock, so the
# registers that ports launch or capture are kept within a few ps of that mean: a late one
# moves to an earlier net of the same tree (behind the same clock gate), an early one gets
# a clock buffer of its own between its net and its clock pin.
source flow/balance_ports.tcl
balance_port_registers {clk_core hclk} 18.0
estimate_parasitics -placement

# SRAM taps
# Each SRAM clock pin (25 fF) is driven by a clock buffer of its own beside the pin
# (sram_clock_buffer_N, BUFx8). The buffer is fed from a net of the ungated register tree
# through repeaters no more than 40 um apart (sram_clock_rep_N_M), since an unbuffered
# clock wire of 100 um or more on M5 takes over 150 ps and far more slew. The tree net
# gains only a short stub and one buffer input, so the registers below it keep their
# balance. The tap is the tree net whose arrival, plus a stage delay for each buffer,
# puts the SRAM clock 40 to 80 ps ahead of the mean arrival at its launching registers.
# An SRAM still clocked too late then moves its tap up the tree, and one clocked too early
# gets delay buffers beside its clock pin.
set sram_lead_ps {40.0 80.0}
# The taps aim 25 ps above the window's floor and 5 ps below its ceiling, at the placement
# estimate. In the fourth whole run (runs/fourth_signoff.rst) every one of the 12 SRAMs led
# its registers by 13 to 22 ps less once routed and extracted than at this estimate (51.0 to
# 69.1 ps here, 32.9 to 53.1 ps routed): the estimate gives clock wires about 0.165 fF/um
# and the extraction about 0.11, and the register tree holds far more clock wire than an
# SRAM's repeater chain, so the registers gain more once routed. An aim of 65 to 85 ps
# centres the routed leads at about 48 to 68 ps.
set sram_aim_ps {65.0 85.0}
set stage_ps 20.0
set repeater_um 40.0
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# tree nets of a clock and the arrival at their drivers
proc tap_nets {clock_name} {
    set nets {}
    foreach net [[block] getNets] {
        if {![string match "clknet_*_${clock_name}_regs" [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                dict set nets $net [arrival $pin]
            }
        }
    }
    return $nets
}
# the pin of a tree net nearest a point, the SRAM clock cells left out: {distance_um x y}
proc nearest_on_net {net x y} {
    set nearest {1e12 0 0}
    foreach iterm [$net getITerms] {
        if {[string match sram_clock_* [[$iterm getInst] getName]]} continue
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < [lindex $nearest 0]} {
            set nearest [list $distance $pin_x $pin_y]
        }
    }
    return [lreplace $nearest 0 0 [microns [lindex $nearest 0]]]
}
proc repeater_count {distance_um} {
    return [expr {int(floor($distance_um / $::repeater_um))}]
}
# estimated arrival at an SRAM pin from a tap
proc tap_estimate {net at x y} {
    set distance [lindex [nearest_on_net $net $x $y] 0]
    return [expr {$at + $::stage_ps * ([repeater_count $distance] + 1)}]
}
proc place_cell {inst x y} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
# joins an SRAM's buffer to a tap through repeaters along an L from the tap to the pin
set sram_taps {}
proc chain_sram_clock {index net x y} {
    dict set ::sram_taps $index $net
    set block [block]
    foreach inst [$block getInsts] {
        if {[string match "sram_clock_rep_${index}_*" [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach old [$block getNets] {
        if {[string match "sram_clock_rep_${index}_*" [$old getName]]} {
            odb::dbNet_destroy $old
        }
    }
    lassign [nearest_on_net $net $x $y] distance tap_x tap_y
    set count [repeater_count $distance]
    set dx [expr {$x - $tap_x}]
    set dy [expr {$y - $tap_y}]
    set total [expr {abs($dx) + abs($dy)}]
    set previous $net
    for {set stage 1} {$stage <= $count} {incr stage} {
        set along [expr {double($stage) * $total / ($count + 1)}]
        if {$along <= abs($dx)} {
            set at_x [expr {$tap_x + ($dx < 0 ? -$along : $along)}]
            set at_y $tap_y
        } else {
            set at_x $x
            set at_y [expr {$tap_y + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
        }
        set repeater [odb::dbInst_create $block $::sram_buffer_master sram_clock_rep_${index}_$stage]
        set output [odb::dbNet_create $block sram_clock_rep_${index}_$stage]
        $output setSigType CLOCK
        [$repeater findITerm A] connect $previous
        [$repeater findITerm Y] connect $output
        place_cell $repeater $at_x $at_y
        set previous $output
    }
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $previous
}
proc best_tap {nets x y goal} {
    set best ""
    set best_error 1e9
    dict for {net at} $nets {
        set error [expr {abs([tap_estimate $net $at $x $y] - $goal)}]
        if {$error < $best_error} {
            set best_error $error
            set best $net
        }
    }
    return $best
}

lassign $sram_lead_ps earliest latest
lassign $sram_aim_ps aim_earliest aim_latest
set goal_lead [expr {($earliest + $latest) / 2}]
set sram_buffers {}
set candidates {}
set index 0
dict for {name port_net} $sram_clocks {
    set clock_name [[lindex [$port_net getBTerms] 0] getName]
    if {![dict exists $candidates $clock_name]} {
        dict set candidates $clock_name [tap_nets $clock_name]
    }
    set inst [$block findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set buffered [odb::dbNet_create $block sram_clock_$index]
    $buffered setSigType CLOCK
    [$buffer findITerm Y] connect $buffered
    [$inst findITerm clk] connect $buffered
    place_cell $buffer $pin_x $pin_y
    set tap [best_tap [dict get $candidates $clock_name] $pin_x $pin_y [expr {[launch_mean $name] - $goal_lead}]]
    chain_sram_clock $index $tap $pin_x $pin_y
    dict set sram_buffers $name [list $index $clock_name $pin_x $pin_y]
    incr index
}
estimate_parasitics -placement

proc sram_lead {name} {
    return [expr {[launch_mean $name] - [arrival [get_pins "$name/clk"]]}]
}
proc inside {lead} {
    return [expr {$lead >= $::earliest && $lead <= $::latest}]
}
# An SRAM clocked too late moves its tap up the tree, one level at a time and measured,
# until it leads its registers by the aim's floor; each level is about one buffer earlier.
# The walk may go up to the trunk: the east group's SRAMs sit furthest from the clock
# root, and three levels had left slice 2's copies 17 and -12 ps ahead of their registers.
proc parent_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver [$iterm getInst]
            set input [$driver findITerm A]
            if {$input ne "NULL" && [$input getNet] ne "NULL"
                && [string match "BUF*" [[$driver getMaster] getName]]} {
                return [$input getNet]
            }
        }
    }
    return ""
}
# The walk ends on the level nearest the aim, so a level that leads less than the one
# below it is not kept. A level that leads too much counts only beyond what the delay
# trim below can take off (six buffers of about 15 ps), since an early SRAM can be
# delayed but a late one cannot be made earlier.
proc aim_error {lead} {
    if {$lead < $::aim_earliest} {
        return [expr {$::aim_earliest - $lead}]
    }
    if {$lead > $::aim_latest + 90.0} {
        return [expr {$lead - $::aim_latest - 90.0}]
    }
    return 0.0
}
proc walk_up {name} {
    lassign [dict get $::sram_buffers $name] index clock_name pin_x pin_y
    set lead [sram_lead $name]
    set best_error [aim_error $lead]
    set best_net [dict get $::sram_taps $index]
    for {set level 1} {$level <= 10 && $lead < $::aim_earliest} {incr level} {
        set parent [parent_net [dict get $::sram_taps $index]]
        if {$parent eq ""} break
        chain_sram_clock $index $parent $pin_x $pin_y
        estimate_parasitics -placement
        set lead [sram_lead $name]
        puts [format "sram tap: %s up %d to %s, %.1f ps ahead" $name $level [$parent getName] $lead]
        if {[aim_error $lead] < $best_error} {
            set best_error [aim_error $lead]
            set best_net $parent
        }
    }
    if {[dict get $::sram_taps $index] ne $best_net} {
        chain_sram_clock $index $best_net $pin_x $pin_y
        estimate_parasitics -placement
    }
}
dict for {name entry} $sram_buffers {
    walk_up $name
}
# An SRAM that leads by more than the aim's ceiling gets delay buffers ahead of its own buffer, one at
# a time, where each drives only the next buffer's input; one that takes it below the
# window is taken out again. The same trim runs once more after legalization.
set delay_index 0
proc add_delay {index x y} {
    set block [block]
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    set net [$input getNet]
    set delay [odb::dbInst_create $block $::delay_master sram_clock_delay_$::delay_index]
    set delayed [odb::dbNet_create $block sram_clock_delayed_$::delay_index]
    incr ::delay_index
    $delayed setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    $input connect $delayed
    place_cell $delay $x $y
    return $delay
}
proc remove_delay {index delay} {
    set block [block]
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    set delayed [$input getNet]
    set net [[$delay findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed
    $input connect $net
}
proc trim_sram_clocks {} {
    dict for {name entry} $::sram_buffers {
        lassign $entry index clock_name pin_x pin_y
        for {set added 0} {$added < 6} {incr added} {
            if {[sram_lead $name] <= $::aim_latest} break
            set delay [add_delay $index $pin_x $pin_y]
            estimate_parasitics -placement
            if {[sram_lead $name] < $::earliest} {
                remove_delay $index $delay
                estimate_parasitics -placement
                break
            }
        }
    }
}
trim_sram_clocks
detailed_placement
estimate_parasitics -placement
trim_sram_clocks
detailed_placement
estimate_parasitics -placement
# legalization moves the repeaters by a few um, so a late SRAM walks up once more
set walked 0
dict for {name entry} $sram_buffers {
    if {[sram_lead $name] >= $aim_earliest} continue
    set index [lindex $entry 0]
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    set driver [port_balance::driver [$input getNet]]
    if {$driver ne "" && [string match sram_clock_delay_* [[$driver getInst] getName]]} {
        remove_delay $index [$driver getInst]
    } else {
        walk_up $name
    }
    incr walked
}
if {$walked} {
    detailed_placement
    estimate_parasitics -placement
    trim_sram_clocks
    detailed_placement
    estimate_parasitics -placement
}
dict for {name entry} $sram_buffers {
    puts [format "sram clock: %s %.1f ps ahead of its launching registers" $name [sram_lead $name]]
}

# timing repair at the slow and fast corners, with some hold margin
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
# A hold repair that runs out of buffers leaves the rest for the record, not the stage.
if {[catch {repair_timing -hold -hold_margin 10 -max_utilization 75} message]} {
    puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
