source flow/lib.tcl
source flow/clocked_sdc.tcl
open_stage route
set ::clock_tree_built 1
read_flow_sdc

# ECO on the routed database
# The last slew and hold misses are repaired on the extracted wires of the routed
# layout: new and resized cells are placed into the gaps that the fill leaves, their
# nets are routed again, and the fill is put back.
proc extract_routed {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$name.spef
    read_spef -corner slow $::build_dir/$name.spef
    read_spef -corner fast $::build_dir/$name.spef
}
proc figures {label} {
    puts "eco $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
extract_routed eco_before
figures before

# masters before the ECO, to find new and resized cells
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin 8 -max_utilization 85

# unchanged cells are locked while the new and resized ones are legalised around them
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
set route_threads [expr {[info exists ::env(FLOW_ROUTE_THREADS)] ? $::env(FLOW_ROUTE_THREADS) : 6}]
set_thread_count $route_threads
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $threads

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement

extract_routed eco_after
figures after
save_stage eco
