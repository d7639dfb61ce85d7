source flow/lib.tcl
open_stage route

# ECO on the routed database
# This stage carries the routed database forward unchanged for now. Its first version
# repaired the last slew and hold misses on the extracted wires of route.odb (1 slew
# buffer and 190 hold buffers on the second routed layout), destroyed the wires of the
# 382 nets that they touched and routed them again after an incremental global route;
# the detailed router then routed every net again (1,097,074 violations at 30% of its
# first pass, 19 GB) and was stopped. The repairs come back once the changed nets can
# be routed alone (runs/second_signoff.rst).
puts "eco: routed database carried forward unchanged"
save_stage eco
