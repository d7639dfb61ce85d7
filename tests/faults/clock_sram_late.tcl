# deliberate test bug: joins one SRAM's clock pin to the register tree's leaf net beside it,
# so that the SRAM is clocked with its launching registers, not ahead of them
set database [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : "build/flow/final.odb"}]
read_db $database
set block [ord::get_db_block]
set victim [$block findInst u_warp.u_slice0.u_copy0.u_ram]
if {$victim eq "NULL"} {
    error "no SRAM u_warp.u_slice0.u_copy0.u_ram in $database"
}
lassign [$victim getLocation] x y
set nearest ""
set distance 1e18
foreach net [$block getNets] {
    if {![string match clknet_leaf_*_clk_core_regs [$net getName]]} continue
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] pin_x pin_y
        set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $net
        }
    }
}
set clock [$victim findITerm clk]
$clock disconnect
$clock connect $nearest
puts "clock of [$victim getName] joined to [$nearest getName]"
write_db $database
