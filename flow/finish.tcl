source flow/lib.tcl
source flow/clocked_sdc.tcl
open_stage eco
set ::clock_tree_built 1
read_mode_sdc $func_sdc

# A net that shares its name with an instance (the repeater chains of the SRAM clocks
# name both alike) would make the Verilog netlist illegal, so such a net takes a suffix.
set instance_names {}
foreach inst [[block] getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[block] getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# database, DEF and netlist
# These are written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# extraction and figures in the functional mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
# the kit has one extraction set, so both corners read the same SPEF
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
