# Appends to $OUT the nets of the instance pins named in $PINS ("instance/pin" each),
# for the ECO stage's next routing attempt; a pin that is not found is an error.
read_db $::env(ODB)
set block [ord::get_db_block]
set names {}
if {[file exists $::env(OUT)]} {
    set in [open $::env(OUT)]
    set names [split [string trim [read $in]] \n]
    close $in
}
# the names keep their escapes (cache\[58\]_reg), so they are split on white space
# rather than read as a Tcl list
foreach pin [regexp -all -inline {\S+} $::env(PINS)] {
    set index [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$index - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$index + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on pin $pin"
    }
    set name [[$iterm getNet] getName]
    if {$name ni $names} {
        lappend names $name
    }
}
set out [open $::env(OUT) w]
puts $out [join [lsearch -all -inline -not -exact $names {}] \n]
close $out
puts "nets_of_pins: [llength $names] nets"
