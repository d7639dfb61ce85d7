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
# A route that stops on a pin without an access point (DRT-1231) runs again, three tries at most, with
# the nets of such pins free and without their wires, as release 1.0's ECO stage does (flow/eco.sh).
# The router stops so in an incremental route when a kept wire of the net touches a pin inside a
# route box that holds none of the pin's access points: the SE pin of SDFHx1_ASAP7_75t_L is 1 um
# wide, and its one access point may lie in the box beside the one that its wire reaches.
set -eo pipefail
build=${FLOW_BUILD:?}
run() { openroad -exit -no_init -threads "${FLOW_THREADS:-4}" "$@"; }
rm -f "$build"/placed_freed.txt* "$build"/freed_*.txt* "$build"/route_check_*.rpt "$build"/route_drc_*.rpt \
    "$build"/access_*.txt
: > "$build/access_nets.txt"

# held_route NAME FROM TO ITERS FREE...: one held route, tried again on DRT-1231
held_route() {
    local name=$1 from=$2 to=$3 iters=$4
    shift 4
    local free="$*"
    rm -f "$build/access_$name.txt"
    for attempt in 1 2 3; do
        local log="$build/route_${name}_$attempt.log"
        if ROUTE_FROM=$from ROUTE_TO=$to ROUTE_FREE="$free" ROUTE_DESTROY="$build/access_$name.txt" \
            ROUTE_ITERS=$iters ROUTE_REPORT="$build/route_drc_$name.rpt" run eco/footprint/held_route.tcl \
            > "$log" 2>&1; then
            grep "^route:\|DRT-0199" "$log" | tail -5
            if [ -f "$build/access_$name.txt" ]; then
                cat "$build/access_$name.txt" >> "$build/access_nets.txt"
            fi
            return 0
        fi
        local pins
        pins=$(grep -o "Pin [^ ]* does not have access point" "$log" | awk '{print $2}' | sort -u || true)
        if [ -z "$pins" ]; then
            tail -30 "$log"
            return 1
        fi
        echo "patch_route: $name, try $attempt stopped on pins without access: $pins"
        ODB="$build/$from.odb" PINS="$pins" OUT="$build/access_$name.txt" \
            openroad -exit -no_init scripts/nets_of_pins.tcl > "$build/route_${name}_pins_$attempt.log" 2>&1 \
            || { tail -10 "$build/route_${name}_pins_$attempt.log"; return 1; }
    done
    echo "patch_route: $name stopped three times on pins without access"
    return 1
}

CHECK_FROM=patch_placed CHECK_REPORT="$build/placed_check.rpt" CHECK_ROUTED="$build/patch_nets.txt" \
    CHECK_NAMED="$build/placed_freed.txt" run eco/footprint/held_check.tcl > "$build/route_check_0.log" 2>&1 \
    || { tail -20 "$build/route_check_0.log"; exit 1; }
grep "^check:" "$build/route_check_0.log"

held_route held patch_placed route_held 14 "$build/placed_freed.txt"

routed="$build/patch_nets.txt $build/placed_freed.txt $build/access_nets.txt"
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
    held_route "$round" "$from" "route_$round" 64 $routed
    from=route_$round
    report="$build/route_drc_$round.rpt"
done

# the nets that left release 1.0's wiring free, and the report of the last route, which the first
# repair round reads
cat $routed | grep -v -x -F -f "$build/patch_nets.txt" | sort -u > "$build/freed_nets.txt" || true
echo "patch_route: $(grep -c . "$build/freed_nets.txt" || true) release 1.0 nets freed"
cp "$report" "$build/route_drc.rpt"
ROUTE_LAST=$from run eco/footprint/patch_finish.tcl > "$build/patch_finish.log" 2>&1 \
    || { tail -20 "$build/patch_finish.log"; exit 1; }
