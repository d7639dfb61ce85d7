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

# Repair of the footprint ECO on the extracted parasitics, as in release 1.0's ECO stage,
# except that no cell of the release 1.0 layout may move. A release 1.0 cell on a failing
# setup path may only swap its threshold voltage, which keeps its outline, and
# legalization moves only the cells that the ECO added.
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

# a round with nothing to repair ends the stage
# Hold under half the margin counts as a miss here, unlike release 1.0's stage, because
# the new scan neighbours came out of the first routed patch at +0.2 ps.
set timing_misses [expr {([sta::worst_slack -max] < 0.0) + ([sta::worst_slack -min] < $hold_margin / 2.0)
                  + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {!$timing_misses && !$violations} {
    puts "eco: nothing to repair"
    set done [open $build_dir/eco_clean w]
    close $done
    exit
}

# masters and places before the ECO, and the cells of release 1.0
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_cells {}
set handle [open $::env(FP_START_CELLS)]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} {
        dict set start_cells $name 1
    }
}
close $handle
set start_insts {}
foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend start_insts $inst
    }
}

remove_fillers
global_route -start_incremental

# Repair resizes no release 1.0 cell: sizing repair runs with those cells dont_touch, and
# any other size change of one is undone. Buffering and hold repair run without dont_touch,
# since the resizer cannot put a buffer before a dont_touch pin (RSZ-3006).
proc restore_start_sizes {label} {
    set restored 0
    foreach inst $::start_insts {
        set name [$inst getName]
        set master [lindex [dict get $::before $name] 0]
        if {[[$inst getMaster] getName] eq $master} continue
        set original [[ord::get_db] findMaster $master]
        if {[[$inst getMaster] getWidth] != [$original getWidth]} {
            $inst swapMaster $original
            incr restored
        }
    }
    puts "eco: $restored release 1.0 cells given back their size after $label"
}

if {$timing_misses} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    restore_start_sizes repair_design
    foreach inst $start_insts {
        $inst setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -repair_tns 100 -max_utilization 85
    foreach inst $start_insts {
        $inst setDoNotTouch 0
    }
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 85} message]} {
        puts "eco: hold repair stopped: $message"
    }
    restore_start_sizes "setup and hold repair"
}

# Release 1.0 cells are locked, swapped ones too, as are the ECO's cells of earlier rounds
# that kept their master; the new and resized ECO cells are legalized around them.
set changed {}
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set kept [expr {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]}]
    if {$kept || [dict exists $start_cells $name]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {!$kept} {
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
set touched $violation_nets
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
