source flow/lib.tcl
source flow/scan.tcl
source flow/fanout_tree.tcl
open_stage pdn

# scan flip-flops, sized before the placer sees them
swap_scan_flops

read_mode_sdc $func_sdc
# The mode SDCs hold scan_en and test_mode by case analysis. The flow frees them, so
# that their nets are buffered and the shift paths are repaired with the rest.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# global placement
# The placer's timing-driven repair would buffer scan_en and test_mode as it finds them;
# they are held apart and get planned trees once their loads have places.
set test_nets [lmap port {scan_en test_mode} { [[block] findBTerm $port] getNet }]
foreach net $test_nets { $net setDoNotTouch 1 }
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

foreach net $test_nets { $net setDoNotTouch 0 }

# scan_en and test_mode as planned trees, from their north pins by region
build_fanout_tree scan_en 32 6
build_fanout_tree test_mode 32 6

# scan chains: 14 in clk_core, 2 in hclk
stitch_scan_chains {clk_core 14 hclk 2} $sync_list
remove_idle_ties

# legal, so that the floorplan check and the early sign-off read real places
detailed_placement
check_placement

save_stage place_global
