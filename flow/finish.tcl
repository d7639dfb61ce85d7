source flow/lib.tcl
source flow/extract.tcl
source flow/clocked_sdc.tcl
open_stage eco
set ::clock_tree_built 1
read_mode_sdc $func_sdc

# Nets apart from instances; the ECO stage has done this already, so this finds none
# unless a later change adds such a pair.
puts "finish: [rename_nets_apart] nets renamed apart from instances"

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
extract_routed $build_dir/final.spef
# the kit has one extraction set, so both corners read the same SPEF
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
