#!/bin/bash
# The ECO stage on the routed database: extraction, repair, and the incremental route,
# which runs again (at most three times in all) with the nets of any pin that the
# router reports without an access point (DRT-1231) added to those it routes.
set -eo pipefail
build=${FLOW_BUILD:?}
run() { openroad -exit -no_init -threads "${FLOW_THREADS:-4}" "$@"; }

run flow/eco_extract.tcl > "$build/eco_extract.log" 2>&1 || { tail -20 "$build/eco_extract.log"; exit 1; }
run flow/eco.tcl > "$build/eco_repair.log" 2>&1 || { tail -30 "$build/eco_repair.log"; exit 1; }
grep "^eco\|^worst slack\|^tns" "$build/eco_repair.log"

rm -f "$build/eco_access_nets.txt"
for attempt in 1 2 3; do
    if run flow/eco_route.tcl > "$build/eco_route_$attempt.log" 2>&1; then
        grep "^eco\|DRT-0199" "$build/eco_route_$attempt.log" | tail -4
        exit 0
    fi
    pins=$(grep -o "Pin [^ ]* does not have access point" "$build/eco_route_$attempt.log" | awk '{print $2}' | sort -u || true)
    if [ -z "$pins" ]; then
        tail -30 "$build/eco_route_$attempt.log"
        exit 1
    fi
    echo "eco: attempt $attempt stopped on pins without access: $pins"
    ODB="$build/eco_placed.odb" PINS="$pins" OUT="$build/eco_access_nets.txt" \
        openroad -exit -no_init scripts/nets_of_pins.tcl > "$build/eco_pins_$attempt.log" 2>&1 \
        || { tail -10 "$build/eco_pins_$attempt.log"; exit 1; }
done
echo "eco: the router stopped three times on pins without access"
exit 1
