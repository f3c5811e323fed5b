#!/usr/bin/env bash
# The layout check must fail on too many SLVT cells, on a sparse slice, on an
# unrouted net, on a slice moved away from its neighbour, on a square die and
# on a supply feed point off the die and on a top pin away from release 1.1's
# place.

set -u
cd "$(dirname "$0")/../.."

# Furthest stage built of a level
latest() {
    local database
    for database in build/$1/final/6_final.odb build/$1/route/5_route.odb build/$1/cts/4_cts.odb \
        build/$1/place/3_place.odb; do
        if [ -f "$database" ]; then
            echo "$database"
            return
        fi
    done
}

slice=${SLICE_DB:-$(latest poe_slice)}
top=${TOP_DB:-$(latest poe_top)}
platform=$(make -s -f flow/stages.mk LEVEL=poe_slice --eval='print-%: ; @echo $($*)' print-PLATFORM_DIR)
scratch=build/check/layout_bad
mkdir -p "$scratch"
if [ -z "$slice" ] || [ -z "$top" ]; then
    echo "no placed database of poe_slice or poe_top"
    echo "0 passed, 1 failed"
    exit 1
fi

passed=0
failed=0

check() {
    local level=$1 database=$2 log=$3
    LAYOUT_DB=$database LAYOUT_LEVEL=$level \
        openroad -exit -no_init -no_splash -threads 1 scripts/check_layout.tcl > "$log" 2>&1
}

make_bad() {
    local name=$1 kind=$2 database=$3
    shift 3
    env "$@" LAYOUT_DB="$database" BAD_DB="$scratch/$name.odb" BAD_KIND="$kind" \
        openroad -exit -no_init -no_splash -threads 1 tests/cases/layout_bad_input.tcl > "$scratch/$name.make.log" 2>&1
}

expect() {
    local verdict=$1 name=$2 level=$3 database=$4 item=$5
    local log=$scratch/$name.log
    check "$level" "$database" "$log"
    local status=$?
    local failure success
    failure=$(grep -m1 "^FAIL $item:" "$log")
    success=$(grep -m1 "^PASS $item:" "$log")
    if [ "$verdict" = FAIL ] && [ "$status" -ne 0 ] && [ -n "$failure" ]; then
        echo "$name: failed as expected ($failure)"
        passed=$((passed + 1))
    elif [ "$verdict" = PASS ] && [ -z "$failure" ] && [ -n "$success" ]; then
        echo "$name: passed as expected ($success)"
        passed=$((passed + 1))
    else
        echo "$name: expected $verdict on $item (exit $status)"
        grep -E '^(PASS|FAIL|INFO)' "$log" | tail -8
        failed=$((failed + 1))
    fi
}

# The unchanged database, for comparison only
reference() {
    local name=$1 level=$2 database=$3 item=$4
    check "$level" "$database" "$scratch/$name.log"
    echo "$name: $(grep -E "^(PASS|FAIL|INFO) $item" "$scratch/$name.log" | tr '\n' ' ')"
}

# Four in ten slice cells on SLVT
make_bad slvt slvt "$slice" SLVT_LEF="$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
reference slice_reference poe_slice "$slice" "(slvt_share|utilization|routed)"
expect FAIL slvt poe_slice "$scratch/slvt.odb" slvt_share

# A third of the slice's cells removed
make_bad sparse sparse "$slice"
expect FAIL sparse poe_slice "$scratch/sparse.odb" utilization

# A net without its wire
make_bad unrouted unrouted "$slice"
expect FAIL unrouted poe_slice "$scratch/unrouted.odb" routed

# The north-west slice 12 um further from the south-west one
make_bad moved_slice move_slice "$top" SLICE=u_slice0 SHIFT_UM=12
reference top_reference poe_top "$top" "(channel|outline)"
expect FAIL moved_slice poe_top "$scratch/moved_slice.odb" channel

# A square die, and one at exactly 5:4
make_bad square_die die "$top" DIE_RATIO=1.0
make_bad ratio_die die "$top" DIE_RATIO=1.25
expect FAIL square_die poe_top "$scratch/square_die.odb" outline
expect PASS ratio_die poe_top "$scratch/ratio_die.odb" outline

# A VDD feed point 20 um east of the die, as a file left from a wider die
# would give
awk 'BEGIN { moved = 0 } /\["M9", / && !moved { sub(/\["M9", [0-9.]+,/, "[\"M9\", 300.000,"); moved = 1 } { print }' \
    signoff/poe_top.feed.toml > "$scratch/feed_outside.toml"
if cmp -s signoff/poe_top.feed.toml "$scratch/feed_outside.toml"; then
    echo "feed_outside: the edit moved no point"
    failed=$((failed + 1))
fi
FEED_TOML=$scratch/feed_outside.toml expect FAIL feed_outside poe_top "$top" feed_points
expect PASS feed_committed poe_top "$top" feed_points

# The fabric's first valid pin one M5 track east, and the table unchanged
make_bad moved_pin move_pin "$top" PIN='fab_desc_valid[0]' SHIFT_UM=0.096
expect FAIL moved_pin poe_top "$scratch/moved_pin.odb" top_pins
expect PASS table_pins poe_top "$top" top_pins

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
