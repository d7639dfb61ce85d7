# usage: openroad -exit -no_init scripts/clock_report.tcl
#   environment: CLOCK_DB (default build/flow/cts.odb), CLOCK_SPEF (optional, else
#   parasitics are estimated from placement), CLOCK_SDC (default constraints/func.sdc)

source flow/lib.tcl

set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/cts.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $func_sdc}]
set clocks {clk_core hclk}
set test_ports {scan_en test_mode scan_in* scan_out*}
# sign-off holds port registers within 5% of the period of the mean on ASAP7; reported here, judged there
set port_limit_ps 50.0
set sram_offset_ps {40.0 80.0}
set sram_masters {fakeram7_256x256 fakeram7_128x64}
# a clock tree built for ASAP7 ends in nets of a few dozen sinks
set leaf_fanout_limit 64

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach file [concat [list $database $sdc] [expr {$spef eq "" ? {} : [list $spef]}]] {
    if {![file exists $file]} {
        fail "$file not found"
    }
}
read_timing_libs
if {[catch {read_db $database} message]} {
    fail "$database is not readable: $message"
}
set_parasitics
set ::clock_tree_built 1
if {[catch {read_mode_sdc $sdc} message]} {
    fail "$sdc is not readable: $message"
}
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics_source "parasitics estimated from placement"
} else {
    read_spef $spef
    set parasitics_source "parasitics from $spef"
}

# late arrival at the slow corner, in ps
proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
}
# the cell of a pin, empty for a port
proc owner {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_cells -of_objects $pin]
}
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
            return $pin
        }
    }
    return ""
}
proc clock_name {pin} {
    return [lindex [lmap clock [get_property $pin clocks] { get_name $clock }] 0]
}
proc is_macro {inst} {
    return [expr {[get_property $inst ref_name] in $::sram_masters}]
}
proc statistics {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [list $count $low $mean $high [expr {max($high - $mean, $mean - $low)}]]
}

# registers at the ports, outside the scan ports
source scripts/port_registers.tcl
set port_registers [port_registers $clocks $test_ports $sram_masters]

# clock pins by clock and group
set groups {}
set leaf_sinks {}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "no clock $clock in $sdc"
    }
    set registers [all_registers -clock $clock -clock_pins]
    foreach pin $registers {
        set inst [owner $pin]
        if {[is_macro $inst]} continue
        dict lappend groups "$clock registers" $pin
        if {[dict exists $port_registers [get_full_name $inst]]} {
            dict lappend groups "$clock port_registers" $pin
        }
        dict incr leaf_sinks [get_full_name [get_nets -of_objects $pin]]
    }
    foreach kind {registers port_registers} {
        if {![dict exists $groups "$clock $kind"]} {
            fail "no [string map {_ { }} $kind] on $clock"
        }
    }
}
dict for {net sinks} $leaf_sinks {
    if {$sinks > $leaf_fanout_limit} {
        fail "no clock tree in $database: net $net carries $sinks register clock pins"
    }
}

# SRAM clock pins and the registers that launch into their inputs
set srams {}
foreach inst [get_cells -filter "ref_name =~ fakeram7_*"] {
    set pin [clock_pin $inst]
    if {$pin eq ""} {
        fail "[get_full_name $inst] has no clock"
    }
    set clock [clock_name $pin]
    dict lappend groups "$clock sram_clock" $pin
    set launch {}
    set data_pins [get_pins -of_objects $inst -filter "direction == input"]
    foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
        set driver [owner $start]
        if {![llength $driver] || [is_macro $driver] || [clock_name $start] ne $clock} continue
        lappend launch [arrival $start]
    }
    if {![llength $launch]} {
        fail "no register launches into [get_full_name $inst]"
    }
    lappend srams [list [get_full_name $inst] $clock [arrival $pin] [lindex [statistics $launch] 2] [llength $launch]]
}
if {[llength $srams] != 12} {
    fail "[llength $srams] SRAMs found, not 12"
}

puts "clock_report: $database, $sdc, $parasitics_source, slow corner, late arrival in ps"
puts [format "%-10s %-15s %6s %8s %8s %8s %10s" clock group pins min mean max from_mean]
foreach clock $clocks {
    foreach kind {registers port_registers sram_clock} {
        if {![dict exists $groups "$clock $kind"]} continue
        lassign [statistics [lmap pin [dict get $groups "$clock $kind"] { arrival $pin }]] count low mean high spread
        if {$kind eq "registers"} {
            set register_mean $mean
        } elseif {$kind eq "port_registers"} {
            # port budgets count from the mean over all registers, so the offset does too
            set spread [expr {max($high - $register_mean, $register_mean - $low)}]
        }
        set note [expr {$kind eq "port_registers" ? [format "  limit %.0f%s" $port_limit_ps [expr {$spread > $port_limit_ps ? ", over" : ""}]] : ""}]
        puts [format "%-10s %-15s %6d %8.1f %8.1f %8.1f %10.1f%s" $clock $kind $count $low $mean $high $spread $note]
    }
}

puts [format "%-40s %-8s %8s %11s %8s %9s" sram clock clock_pin launch_mean offset registers]
lassign $sram_offset_ps earliest latest
set outside {}
foreach sram [lsort -index 0 $srams] {
    lassign $sram name clock at launch_mean count
    set offset [expr {$launch_mean - $at}]
    set verdict [expr {$offset >= $earliest && $offset <= $latest ? "" : "  outside"}]
    if {$verdict ne ""} {
        lappend outside [format "%s %.1f" $name $offset]
    }
    puts [format "%-40s %-8s %8.1f %11.1f %8.1f %9d%s" $name $clock $at $launch_mean $offset $count $verdict]
}
if {[llength $outside]} {
    fail "SRAM clock offset outside $earliest to $latest ps ahead of the launching registers on [llength $outside] SRAMs: [join [lrange $outside 0 2] {, }]"
}
puts "clock_report: PASS every SRAM clock $earliest to $latest ps ahead of its launching registers"
