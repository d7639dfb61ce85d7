source flow/setup.tcl
set_thread_count $threads
suppress_message STA 1212

proc read_technology {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

# standard cells first, so that the SDC is read in their ps and fF
proc read_timing_libs {} {
    define_corners slow fast
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# extraction values of the platform, for the seven layers that remain
proc set_parasitics {} {
    set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
    set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
    set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
    set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
    set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
    set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
    set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.47030E-01
    set_layer_rc -via V1 -resistance 1.72E-02
    set_layer_rc -via V2 -resistance 1.72E-02
    set_layer_rc -via V3 -resistance 1.72E-02
    set_layer_rc -via V4 -resistance 1.18E-02
    set_layer_rc -via V5 -resistance 1.18E-02
    set_layer_rc -via V6 -resistance 8.20E-03
    set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
    # the clock tree is routed on M5 and above, not at the platform's 51 ohm/um
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-M7 -clock M5-M7
}

proc make_layer_tracks {} {
    make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
        make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
    }
    make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
    make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
    make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
    make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
    make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
}

proc read_mode_sdc {sdc} {
    read_sdc $sdc
    set_dont_use $::dont_use_cells
}

# a stage starts from the database of the stage before it
proc open_stage {previous} {
    read_timing_libs
    read_db $::build_dir/$previous.odb
    set_parasitics
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.tmp.odb
    file rename -force $::build_dir/$stage.tmp.odb $::build_dir/$stage.odb
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# Bumps stand on a 50 um lattice for each rail. The VSS rows are centred on the die,
# and the VDD columns lie 1.5 um east of its centre, which evens out the drop at the
# west and east bitmap SRAMs. The VSS columns lie one strap pair west of the VDD
# columns, and the VDD rows three strap pitches and one pair above the VSS rows, so
# that with six strap pitches to a bump pitch every bump sits on a crossing of its own
# rail's M6 and M7 straps (flow/pdn.tcl).
set bump_pitch 50.0
set bump_east 1.5
set strap_pitch 8.332
set strap_pair 0.616

proc bump_sites {rail} {
    set die [[block] getDieArea]
    set core [[block] getCoreArea]
    set centre_x [expr {[microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
    set centre_y [expr {[microns [expr {[$die yMin] + [$die yMax]}]] / 2}]
    set column [expr {$centre_x + $::bump_east - ($rail eq "VSS" ? $::strap_pair : 0)}]
    set row [expr {$centre_y + ($rail eq "VDD" ? 3 * $::strap_pitch + $::strap_pair : 0)}]
    set column [expr {$column - floor(($column - [microns [$core xMin]]) / $::bump_pitch) * $::bump_pitch}]
    set row [expr {$row - floor(($row - [microns [$core yMin]]) / $::bump_pitch) * $::bump_pitch}]
    set sites {}
    for {set x $column} {$x < [microns [$core xMax]]} {set x [expr {$x + $::bump_pitch}]} {
        for {set y $row} {$y < [microns [$core yMax]]} {set y [expr {$y + $::bump_pitch}]} {
            lappend sites [list [dbu $x] [dbu $y]]
        }
    }
    return $sites
}
