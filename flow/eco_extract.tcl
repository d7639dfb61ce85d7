source flow/lib.tcl
source flow/extract.tcl
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route"}]
open_stage $from

# ECO, step 1: the routed database (or the last round's) with its nets named apart from instances, saved
# before extraction (which drops the router's patches), and the extracted parasitics
# that the repair reads
puts "eco: [rename_nets_apart] nets renamed apart from instances"
save_stage eco_in
extract_routed $build_dir/eco_before.spef
