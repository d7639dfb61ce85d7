#!/bin/bash
# The patch's detailed route, with release 1.0's wiring held (eco/footprint/hold_nets.tcl), so that the
# router routes only the patch's nets and the release 1.0 nets that have to move. Each check and each
# route runs in an OpenROAD session of its own, since the router keeps the design that it first read
# in a session.
#  1. The router's checker on the placed patch names the release 1.0 nets whose wires break a rule
#     with a new cell's pin or obstruction; they stay free, with their wires, for the router to mend.
#  2. The first route holds every other net that keeps its wires. It stops after 14 passes, since its
#     violations stall round the new pins.
#  3. In each round the checker judges the whole die; if a violation names a routed net or a new cell,
#     the other nets that such violations name are freed too and the patch is routed again with the
#     rest held, in up to three more routes.
#  4. Fillers and supply connections on the last route give the stage's database, route.odb.
set -eo pipefail
build=${FLOW_BUILD:?}
run() { openroad -exit -no_init -threads "${FLOW_THREADS:-4}" "$@"; }
rm -f "$build"/placed_freed.txt* "$build"/freed_*.txt* "$build"/route_check_*.rpt "$build"/route_drc_*.rpt

CHECK_FROM=patch_placed CHECK_REPORT="$build/placed_check.rpt" CHECK_ROUTED="$build/patch_nets.txt" \
    CHECK_NAMED="$build/placed_freed.txt" run eco/footprint/held_check.tcl > "$build/route_check_0.log" 2>&1 \
    || { tail -20 "$build/route_check_0.log"; exit 1; }
grep "^check:" "$build/route_check_0.log"

ROUTE_FROM=patch_placed ROUTE_TO=route_held ROUTE_FREE="$build/placed_freed.txt" ROUTE_ITERS=14 \
    ROUTE_REPORT="$build/route_drc_held.rpt" run eco/footprint/held_route.tcl > "$build/route_held.log" 2>&1 \
    || { tail -30 "$build/route_held.log"; exit 1; }
grep "^route:\|DRT-0199" "$build/route_held.log" | tail -4

routed="$build/patch_nets.txt $build/placed_freed.txt"
from=route_held
report="$build/route_drc_held.rpt"
for round in 1 2 3 4; do
    CHECK_FROM=$from CHECK_ACCESS=1 CHECK_REPORT="$build/route_check_$round.rpt" CHECK_ROUTED="$routed" \
        CHECK_NAMED="$build/freed_$round.txt" run eco/footprint/held_check.tcl > "$build/route_check_$round.log" 2>&1 \
        || { tail -20 "$build/route_check_$round.log"; exit 1; }
    grep "^check:" "$build/route_check_$round.log"
    left=$(cat "$build/freed_$round.txt.count")
    if [ "$left" -eq 0 ]; then
        break
    fi
    if [ "$round" -eq 4 ] || [ ! -s "$build/freed_$round.txt" ]; then
        echo "patch_route: $left violations on routed nets or new cells left; sign-off judges them"
        break
    fi
    routed="$routed $build/freed_$round.txt"
    ROUTE_FROM=$from ROUTE_TO=route_$round ROUTE_FREE="$routed" ROUTE_ITERS=64 \
        ROUTE_REPORT="$build/route_drc_$round.rpt" run eco/footprint/held_route.tcl > "$build/route_$round.log" 2>&1 \
        || { tail -30 "$build/route_$round.log"; exit 1; }
    grep "^route:\|DRT-0199" "$build/route_$round.log" | tail -3
    from=route_$round
    report="$build/route_drc_$round.rpt"
done

# the nets that left release 1.0's wiring free, and the report of the last route, which the first
# repair round reads
cat $routed | grep -v -x -F -f "$build/patch_nets.txt" > "$build/freed_nets.txt" || true
echo "patch_route: $(grep -c . "$build/freed_nets.txt" || true) release 1.0 nets freed"
cp "$report" "$build/route_drc.rpt"
ROUTE_LAST=$from run eco/footprint/patch_finish.tcl > "$build/patch_finish.log" 2>&1 \
    || { tail -20 "$build/patch_finish.log"; exit 1; }
