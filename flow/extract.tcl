# extraction of the routed wires, with the via resistances that sign-off sets on the cut
# layers (the technology LEF has none); the database must not be saved afterwards, since
# extraction drops the router's patches
proc extract_routed {spef} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
        [$tech findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

# the nets that share a name with an instance (the SRAM clock repeaters name both alike)
# take a suffix: the Verilog netlist and the SPEF need them apart
proc rename_nets_apart {} {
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
    return $renamed
}
