#!/bin/bash
# The ECO stage on the routed database: extraction, the clock pins over the slew limit, repair, and the incremental route,
# in rounds until a round finds no timing miss and no router violation (three at most). A route runs again,
# three times at most, with the nets of any pin that the router reports without an
# access point (DRT-1231) added to those it routes.
set -eo pipefail
build=${FLOW_BUILD:?}
run() { openroad -exit -no_init -threads "${FLOW_THREADS:-4}" "$@"; }

route_changed_nets() {
    local round=$1
    rm -f "$build/eco_access_nets.txt"
    for attempt in 1 2 3; do
        local log="$build/eco_route_${round}_$attempt.log"
        if run flow/eco_route.tcl > "$log" 2>&1; then
            grep "^eco\|DRT-0199" "$log" | tail -4
            return 0
        fi
        pins=$(grep -o "Pin [^ ]* does not have access point" "$log" | awk '{print $2}' | sort -u || true)
        if [ -z "$pins" ]; then
            tail -30 "$log"
            return 1
        fi
        echo "eco: round $round, attempt $attempt stopped on pins without access: $pins"
        ODB="$build/eco_placed.odb" PINS="$pins" OUT="$build/eco_access_nets.txt" \
            openroad -exit -no_init scripts/nets_of_pins.tcl > "$build/eco_pins_${round}_$attempt.log" 2>&1 \
            || { tail -10 "$build/eco_pins_${round}_$attempt.log"; return 1; }
    done
    echo "eco: the router stopped three times on pins without access"
    return 1
}

from=route
for round in 1 2 3; do
    rm -f "$build/eco_clean"
    ECO_FROM=$from run flow/eco_extract.tcl > "$build/eco_extract_$round.log" 2>&1 \
        || { tail -20 "$build/eco_extract_$round.log"; exit 1; }
    run flow/eco_clock.tcl > "$build/eco_clock_$round.log" 2>&1 \
        || { tail -20 "$build/eco_clock_$round.log"; exit 1; }
    grep "^eco" "$build/eco_clock_$round.log" | tail -4
    # SRAMs clocked less than 40 ps ahead of their launching registers once routed
    status=0
    CLOCK_DB="$build/eco_in.odb" CLOCK_SPEF="$build/eco_before.spef" openroad -exit -no_init scripts/clock_report.tcl \
        > "$build/eco_sram_$round.log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] && ! grep -q "^clock_report: FAIL SRAM clock offset" "$build/eco_sram_$round.log"; then
        tail -20 "$build/eco_sram_$round.log"
        exit 1
    fi
    awk '$NF == "outside" && $5 < 40.0 {print $1}' "$build/eco_sram_$round.log" > "$build/eco_sram_late.txt"
    grep "^clock_report" "$build/eco_sram_$round.log" | sed 's/^clock_report/eco/'
    ECO_FROM=$from run flow/eco.tcl > "$build/eco_repair_$round.log" 2>&1 \
        || { tail -30 "$build/eco_repair_$round.log"; exit 1; }
    echo "eco: round $round"
    grep "^eco\|^worst slack\|^tns" "$build/eco_repair_$round.log"
    if [ -f "$build/eco_clean" ]; then
        cp "$build/eco_in.odb" "$build/eco.tmp.odb"
        mv "$build/eco.tmp.odb" "$build/eco.odb"
        exit 0
    fi
    route_changed_nets "$round"
    from=eco
done
echo "eco: three rounds done; sign-off judges what they left"
