# usage: openroad -exit -no_init scripts/fp_drop.tcl
#   environment: DROP_DB (default build/flow/pdn.odb),
#                DROP_SOURCES (default build/flow/gunsan_ogd.sources.toml)
#
# Static drop of the planned grid at the budgeted power: 6 mW a grid SRAM (2.8 mW
# from its Liberty and 3.2 mW added), 2.8 mW a bitmap SRAM and 40 mW of logic spread
# over the placed standard cells by area. Before placement only the taps are placed,
# which spreads the logic current evenly over the rows. The drop at the M5 straps
# is reported too, against the 11.2 mV budget above M5 and 2.8 mV below.

set database [expr {[info exists ::env(DROP_DB)] ? $::env(DROP_DB) : "build/flow/pdn.odb"}]
set sources_file [expr {[info exists ::env(DROP_SOURCES)] ? $::env(DROP_SOURCES) : "build/flow/gunsan_ogd.sources.toml"}]
set out_dir [expr {[info exists ::env(DROP_OUT)] ? $::env(DROP_OUT) : "build/flow/drop"}]
set supply_volts 0.70
set macro_watts [dict create fakeram7_256x256 6.0e-3 fakeram7_128x64 2.8e-3]
set logic_watts 40.0e-3
set limit_mv 14.0
set upper_limit_mv 11.2
set lower_limit_mv 2.8

foreach file [list $database $sources_file] {
    if {![file exists $file]} {
        error "fp_drop: $file not found"
    }
}
file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# feed points from the sources file
set sources [dict create]
set handle [open $sources_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\w+) = \[} $line -> rail]} {
        set current_rail $rail
    } elseif {[regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
        dict lappend sources $current_rail [list $layer $x $y]
    }
}
close $handle

# loads
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$inst isPlaced]} {
        set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$logic_area == 0} {
    error "fp_drop: no placed standard cell to carry the logic current"
}
set scene [sta::cmd_scene]
set total_watts 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set watts [dict get $macro_watts [$master getName]]
    } elseif {[$inst isPlaced]} {
        set watts [expr {$logic_watts * [$master getWidth] * [$master getHeight] / $logic_area}]
    } else {
        continue
    }
    psm::set_inst_power $inst $scene $watts
    set total_watts [expr {$total_watts + $watts}]
}
puts [format "fp_drop: %.1f mW in all" [expr {1e3 * $total_watts}]]

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
    if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}

# The solver feeds a net over its pins, so the block pins become plain wires and
# the feed shapes become the pins.
proc feed {net shapes} {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net [$net getName]_feed]
    }
    set pin [odb::dbBPin_create $port]
    foreach shape $shapes {
        odb::dbBox_create $pin {*}$shape
    }
    $pin setPlacementStatus FIRM
}

proc drops {file rail supply} {
    set found {}
    set handle [open $file]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        dict set found $name [list [expr {1e3 * abs($supply - $volts)}] $x $y]
    }
    close $handle
    return $found
}

set failed {}
foreach rail {VDD VSS} {
    if {![dict exists $sources $rail]} {
        error "fp_drop: $sources_file has no feed points for $rail"
    }
    set net [$block findNet $rail]
    set supply [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]

    # whole grid, fed at the bumps
    # a square of the strap width, as wide as the via array under the point
    set half [expr {round(0.272 * $units)}]
    set shapes {}
    foreach point [dict get $sources $rail] {
        lassign $point layer x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        lappend shapes [list [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    }
    feed $net $shapes
    tee -variable solver_log [list analyze_power_grid -net $rail -voltage_file $out_dir/$rail.voltage.csv]
    # the solver falls back to made-up bumps when no feed point lands on a node
    if {[string match "*PSM-0073*" $solver_log]} {
        error "fp_drop: no feed point of $rail reached the grid"
    }
    set whole [drops $out_dir/$rail.voltage.csv $rail $supply]

    # M5 held at the supply, which leaves the drop below M5
    set shapes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    feed $net $shapes
    analyze_power_grid -net $rail -voltage_file $out_dir/$rail.lower.csv
    set lower [drops $out_dir/$rail.lower.csv $rail $supply]

    set worst_name ""
    set worst 0.0
    set worst_lower 0.0
    dict for {name entry} $whole {
        if {[lindex $entry 0] > $worst} {
            set worst [lindex $entry 0]
            set worst_name $name
        }
    }
    dict for {name entry} $lower {
        set worst_lower [expr {max($worst_lower, [lindex $entry 0])}]
    }
    if {$worst_name eq ""} {
        error "fp_drop: no voltages for $rail"
    }
    set upper [expr {$worst - [lindex [dict get $lower $worst_name] 0]}]
    lassign [dict get $whole $worst_name] - x y
    puts [format "fp_drop: %s worst %.2f mV at %s (%s, %s), %.2f mV of it above M5; worst below M5 %.2f mV" \
              $rail $worst $worst_name $x $y $upper $worst_lower]
    if {$worst > $limit_mv} { lappend failed "$rail [format %.2f $worst] mV over $limit_mv" }
    if {$upper > $upper_limit_mv} { lappend failed "$rail [format %.2f $upper] mV above M5 over $upper_limit_mv" }
    if {$worst_lower > $lower_limit_mv} { lappend failed "$rail [format %.2f $worst_lower] mV below M5 over $lower_limit_mv" }
}

if {[llength $failed]} {
    error "fp_drop: [join $failed {; }]"
}
puts "fp_drop: within $limit_mv mV a rail, $upper_limit_mv above M5 and $lower_limit_mv below"
