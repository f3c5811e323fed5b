#!/usr/bin/env bash
# The area bench must fail on a copy of the RTL whose full-row grant count stops
# one short, and on one whose lane 1 write after a lane 0 close stays in the
# closed epoch.

set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d /tmp/bench_area_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
caught=0
missed=0

# name, file under rtl, sed expression, run that must fail
check_fault() {
    local name=$1 file=$2 expression=$3 run=$4
    local copy=$scratch/$name
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    sed -i "$expression" "$copy/rtl/$file"
    if cmp -s "rtl/$file" "$copy/rtl/$file"; then
        echo "$name: the fault no longer applies to rtl/$file"
        missed=$((missed + 1))
        return
    fi

    # row_drain fails on the real RTL too, so we look for the run aimed at the fault.
    if BENCH_AREA_RTL=$copy/rtl BENCH_AREA_OUT=$copy/out bash scripts/bench_area.sh > "$copy/bench.log" 2>&1; then
        echo "$name: bench passed on the broken RTL"
        missed=$((missed + 1))
    elif grep -q "^$run: FAIL" "$copy/bench.log"; then
        echo "$name: caught, $(grep -m 1 "^$run: FAIL" "$copy/bench.log" | cut -c1-160)"
        caught=$((caught + 1))
    else
        echo "$name: bench failed, but not in $run:"
        tail -n 12 "$copy/bench.log"
        missed=$((missed + 1))
    fi
}

check_fault count_short slice/release_picker.sv \
    "s/load_count     <= load_count_sum;/load_count     <= load_count_sum == COUNT_BITS'(ENTRIES) ? COUNT_BITS'(ENTRIES - 1) : load_count_sum;/" \
    "+test=count_bound"
check_fault lane1_step slice/entry_state.sv \
    "s/^\(  assign lane_epoch\[1\] *= .*\) + 4'(same_initiator);/\1;/" \
    "+test=grant_race +seed=1"

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq 2 ]
