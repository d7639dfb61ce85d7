source flow/lib.tcl
source flow/clocked_sdc.tcl

# the three corners that sign-off times
define_corners slow typical fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib [concat [corner_libs LVT TT] [corner_libs SLVT TT] $macro_libs] {
    read_liberty -corner typical $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build_dir/eco_in.odb
set_parasitics
set ::clock_tree_built 1
read_flow_sdc

# ECO, step 2: repair on the extracted parasitics of the routed layout
# The misses left after detailed routing are repaired where sign-off sees them: hold
# by buffers at the slow, typical and fast corners, slew and capacitance by buffers
# and sizing, and setup by sizing only. New and resized cells are legalized into the gaps that the fill
# leaves while every other cell stays locked; only the nets of new, resized or moved
# cells lose their wires, and they are routed again by an incremental global route and
# the detailed router's incremental passes (step 3, flow/eco_route.tcl).
foreach corner {slow typical fast} {
    read_spef -corner $corner $build_dir/eco_before.spef
}

set hold_margin 8
set setup_margin 5
set slew_margin 10
set cap_margin 10

proc figures {label} {
    puts "eco $label:"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
figures before

# router violations left by the last detailed route
# Their nets lose their wires and are routed again with the ECO's own nets, because the
# incremental passes of a later route never reopen a net that they did not touch.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
set drc_report $build_dir/${from}_drc.rpt
if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
}
set in [open $drc_report]
set violations 0
set violation_nets {}
foreach line [split [read $in] \n] {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
    if {![string match "*srcs:*" $line]} continue
    foreach source [lrange [split [string trim $line]] 1 end] {
        if {![string match net:* $source]} continue
        set name [string map {\\ {}} [string range $source 4 end]]
        set net [[block] findNet $name]
        if {$net eq "NULL"} {
            set net [[block] findNet ${name}_net]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name of the router report"
        }
        dict set violation_nets [$net getName] $net
    }
}
close $in
puts "eco: $violations router violations in $drc_report, on [dict size $violation_nets] nets"

# clock pins over sign-off's slew limit, listed by flow/eco_clock.tcl at the typical corner
set clock_slew_pins {}
set in [open $build_dir/eco_clock_slew.txt]
foreach line [split [read $in] \n] {
    if {$line ne ""} {
        lappend clock_slew_pins $line
    }
}
close $in

# SRAMs whose clock the routed layout brings too late, listed from scripts/clock_report.tcl
set late_srams {}
set in [open $build_dir/eco_sram_late.txt]
foreach line [split [read $in] \n] {
    if {$line ne ""} {
        lappend late_srams $line
    }
}
close $in

# a round with nothing to repair ends the stage
set timing_misses [expr {([sta::worst_slack -max] < 0.0) + ([sta::worst_slack -min] < 0.0)
                  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [llength $clock_slew_pins] + [llength $late_srams]}]
if {!$timing_misses && !$violations} {
    puts "eco: nothing to repair"
    set done [open $build_dir/eco_clean w]
    close $done
    exit
}

# masters and places before the ECO
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# The tree builder can hang a few registers at the far end of a long wire of an upper
# level, where their clock slew passes sign-off's limit. Each such group gets a clock
# buffer of its own beside it, fed from the same net, which takes them off the wire; the
# hold and setup repair below then meets the later clock at those registers.
set clock_groups {}
foreach name $clock_slew_pins {
    set iterm [[block] findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: no clock pin $name"
    }
    dict lappend clock_groups [[$iterm getNet] getName] $iterm
}
dict for {net_name iterms} $clock_groups {
    set x 0
    set y 0
    set names {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set count [llength $iterms]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [get_pins $names] \
        -location [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]] \
        -buffer_name eco_clock_buffer -net_name eco_clock_net
    puts "eco: clock buffer for $count pins of $net_name"
}

# An SRAM clocked too late loses the last delay buffer that the tree stage put ahead of
# its clock buffer (about 20 ps at the slow corner), and the net before it takes its load.
set edited_nets {}
foreach name $late_srams {
    set clock_pin [[[block] findInst $name] findITerm clk]
    set driver [[[$clock_pin getNet] getFirstOutput] getInst]
    set delay [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    set delay_name [$delay getName]
    if {![string match sram_clock_delay_* $delay_name]} {
        puts "eco: no delay buffer left ahead of the clock of $name"
        continue
    }
    set in_net [[$delay findITerm A] getNet]
    set out_net [[$delay findITerm Y] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $in_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $out_net
    dict set edited_nets [$in_net getName] $in_net
    puts "eco: $delay_name removed ahead of the clock of $name"
}

if {$timing_misses} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -repair_tns 100 -max_utilization 85
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 85} message]} {
        puts "eco: hold repair stopped: $message"
    }
}

# unchanged cells are locked while the new and resized ones are legalized around them
set changed {}
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]
        && $inst ni $changed} {
        lappend changed $inst
        incr moved
    }
}

# nets of new, resized or moved cells lose their wires, as do the router's
set touched [dict merge $violation_nets $edited_nets]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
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
global_connect
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
puts "eco: [llength $changed] cells added, resized or moved ($moved moved), [dict size $touched] nets to route again, $removed of them had wires"

set out [open $build_dir/eco_nets.txt w]
puts $out [join [dict keys $touched] \n]
close $out
figures repaired
save_stage eco_placed
