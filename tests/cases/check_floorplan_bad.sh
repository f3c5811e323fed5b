#!/usr/bin/env bash
# The floorplan check must fail on a slice whose settings name M7 as the top
# signal layer, and on a slice with a media pin moved to the east edge.

set -u
cd "$(dirname "$0")/../.."

placed=${PLACED:-build/poe_slice/place/3_place.odb}
scratch=build/check/floorplan_bad
mkdir -p "$scratch"
if [ ! -f "$placed" ]; then
    echo "no placed slice at $placed"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

expect_fail() {
    local name=$1 database=$2 settings=$3 pattern=$4
    local log=$scratch/$name.log
    FLOORPLAN_DB=$database FLOORPLAN_SETTINGS=$settings \
        openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl > "$log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] && grep -q "^FAIL $pattern" "$log"; then
        echo "$name: failed as expected ($(grep -m1 "^FAIL $pattern" "$log"))"
        passed=$((passed + 1))
    else
        echo "$name: not caught (exit $status)"
        grep -E '^(PASS|FAIL)' "$log" | tail -5
        failed=$((failed + 1))
    fi
}

# Signal layers above the slice's limit
sed 's/^\(export MAX_ROUTING_LAYER :=\).*/\1 M7/' flow/poe_slice/config.mk > "$scratch/wrong_layer.mk"
expect_fail wrong_layer "$placed" "$scratch/wrong_layer.mk" routing_layer_setting

# A media pin on the spine side
FLOORPLAN_DB=$placed BAD_DB=$scratch/moved_pin.odb \
    openroad -exit -no_init -no_splash -threads 1 tests/cases/move_media_pin.tcl > "$scratch/move_pin.log" 2>&1
expect_fail moved_pin "$scratch/moved_pin.odb" flow/poe_slice/config.mk pin_sides

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
