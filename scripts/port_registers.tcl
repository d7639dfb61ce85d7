# registers that take an input port or drive an output port, the clock and scan ports
# aside; a dict of instance names, SRAMs left out (their masters in macros)
proc port_registers {clocks test_ports macros} {
    set inputs {}
    foreach port [all_inputs] {
        set name [get_name $port]
        if {$name in $clocks || [lsearch -glob -inline $test_ports $name] ne ""} continue
        lappend inputs $port
    }
    set outputs {}
    foreach port [all_outputs] {
        if {[lsearch -glob -inline $test_ports [get_name $port]] ne ""} continue
        lappend outputs $port
    }

    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "D"} continue
        dict set registers [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
        if {[get_property $pin is_port]} continue
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst ref_name] ni $macros} {
            dict set registers [get_full_name $inst] 1
        }
    }
    return $registers
}
