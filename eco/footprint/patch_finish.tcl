# The patch's routed stage: fillers and supply connections on the last route of
# eco/footprint/patch_route.sh (stage ROUTE_LAST), saved as stage route.
source flow/lib.tcl
read_db $build_dir/$::env(ROUTE_LAST).odb
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement
save_stage route
