#!/usr/bin/env bash
# The floorplan check must fail on a top without rows in a slice's edge strip,
# and on a top with a media port buffer outside the strip. Needs the placed
# top (make place-poe_top); without it the case fails.

set -u
cd "$(dirname "$0")/../.."

placed=${PLACED:-build/poe_top/place/3_place.odb}
scratch=build/check/floorplan_top_bad
mkdir -p "$scratch"
if [ ! -f "$placed" ]; then
    echo "no placed top at $placed"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0
for case in rows:edge_strip buffer:strip_port_cells; do
    name=${case%%:*}
    pattern=${case#*:}
    FLOORPLAN_DB=$placed BAD_DB=$scratch/$name.odb BREAK=$name \
        openroad -exit -no_init -no_splash -threads 1 tests/cases/break_edge_strip.tcl > "$scratch/break_$name.log" 2>&1
    log=$scratch/$name.log
    FLOORPLAN_DB=$scratch/$name.odb FLOORPLAN_SETTINGS=flow/poe_top/config.mk \
        openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl > "$log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] && grep -q "^FAIL $pattern: u_slice0" "$log"; then
        echo "$name: failed as expected ($(grep -m1 "^FAIL $pattern" "$log"))"
        passed=$((passed + 1))
    else
        echo "$name: not caught (exit $status)"
        grep -E '^(PASS|FAIL)' "$log" | tail -5
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
