#!/usr/bin/env bash
# The area bench must fail on faulted copies of the RTL, and row_drain must fail
# whenever its figures differ from the ones its pending row states.

set -u
cd "$(dirname "$0")/../.."

scratch=$(mktemp -d /tmp/bench_area_bad.XXXXXX)
trap 'rm -rf "$scratch"' EXIT
caught=0
missed=0
expected=0

# name, bench log, runs that must fail (separated by ";")
judge() {
    local name=$1 log=$2 runs=$3 run
    local -a list
    IFS=';' read -ra list <<< "$runs"
    for run in "${list[@]}"; do
        expected=$((expected + 1))
        if grep -q "^$run: FAIL" "$log"; then
            echo "$name: caught, $(grep -m 1 "^$run: FAIL" "$log")"
            caught=$((caught + 1))
        else
            echo "$name: $run did not fail:"
            grep "^$run:" "$log" || tail -n 12 "$log"
            missed=$((missed + 1))
        fi
    done
}

# name, file under rtl, sed expression, runs that must fail
check_fault() {
    local name=$1 file=$2 expression=$3 runs=$4
    local copy=$scratch/$name
    mkdir -p "$copy"
    cp -r rtl "$copy/"
    sed -i "$expression" "$copy/rtl/$file"
    if cmp -s "rtl/$file" "$copy/rtl/$file"; then
        echo "$name: the fault no longer applies to rtl/$file"
        missed=$((missed + 1))
        return
    fi

    # Some runs fail on the real RTL too, so we look for the runs aimed at the fault.
    BENCH_AREA_RTL=$copy/rtl BENCH_AREA_OUT=$copy/out bash scripts/bench_area.sh > "$copy/bench.log" 2>&1
    judge "$name" "$copy/bench.log" "$runs"
}

# name, awk program on signoff/pending, runs that must fail
check_row() {
    local name=$1 program=$2 runs=$3
    local copy=$scratch/$name
    mkdir -p "$copy"
    awk "$program" signoff/pending > "$copy/pending"
    if cmp -s signoff/pending "$copy/pending"; then
        echo "$name: the change no longer applies to signoff/pending"
        missed=$((missed + 1))
        return
    fi
    BENCH_AREA_PENDING=$copy/pending BENCH_AREA_OUT=$copy/out bash scripts/bench_area.sh > "$copy/bench.log" 2>&1
    judge "$name" "$copy/bench.log" "$runs"
}

# Each case builds its own copy of the bench, so up to four run side by side,
# each writing its verdict lines and a tally to a file of its own.
declare -a names=()
in_background() {
    local name=$2
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
        wait -n
    done
    (
        "$@"
        echo "TALLY $caught $missed $expected"
    ) > "$scratch/$name.verdict" 2>&1 &
}

in_background check_fault count_short slice/release_picker.sv \
    "s/load_count     <= load_count_sum;/load_count     <= load_count_sum == COUNT_BITS'(ENTRIES) ? COUNT_BITS'(ENTRIES - 1) : load_count_sum;/" \
    "+test=count_bound"
in_background check_fault lane1_step slice/entry_state.sv \
    "s/^\(  assign lane_epoch\[1\] *= .*\) + 4'(same_initiator);/\1;/" \
    "+test=grant_race +seed=1"

# A write admitted while its initiator's row is held no longer requeues the row, and is stranded.
in_background check_fault requeue_lost slice/release_picker.sv \
    "s/slot_requeue\[s\] <= 1'b1;/slot_requeue[s] <= slot_requeue[s];/" \
    "+test=row_drain;+test=row_drain +seed=2"

# A release only every other cycle, so every drain takes longer than the row states
in_background check_fault release_halved slice/release_picker.sv \
    "s/assign credit     = 2'(store_valid) + skid_count <= 2'd1;/assign credit     = 2'(store_valid) + skid_count == 2'd0;/" \
    "+test=row_drain"

# no pick in a cycle with a grant, while other writes wait
in_background check_fault grant_costs_pick slice/release_picker.sv \
    "s/assign pick_valid = head_loaded \&\& row_any \&\& credit;/assign pick_valid = head_loaded \&\& row_any \&\& credit \&\& !granted_valid;/" \
    "+test=empty_grant"

# fab_desc_ready high only every other cycle
in_background check_fault ready_halved top/ingress.sv \
    "s/^      fab_desc_ready <= link_enable$/      fab_desc_ready <= !fab_desc_ready \& link_enable/" \
    "+test=close_burst +seed=1"

# The close queue keeps its closes through a reset, so it is still full when the link opens.
in_background check_fault close_queue_kept top/epoch_ledger.sv \
    "/^      queue_valid <= '0;$/d" \
    "+test=reset_closes"

# A deeper close queue is never full when reset_closes resets the block, which must then refuse the case.
in_background check_fault close_queue_deeper top/epoch_ledger.sv \
    "s/localparam int CLOSE_DEPTH = 33;/localparam int CLOSE_DEPTH = 80;/" \
    "+test=reset_closes"

# A write that opens its epoch in the cycle of the epoch's grant is taken as waiting for a later grant, and no
# row read picks it up, so it is never released.
in_background check_fault open_grant_missed slice/entry_state.sv \
    "s/assign open_granted\[i\] = grant_hit ? distance\[i\] == 5'd1 :/assign open_granted[i] = grant_hit ? distance[i] == 5'd0 :/" \
    "+test=grant_same_cycle"

# The row states a one-lane stream one cycle shorter than the one measured.
in_background check_row stream_shorter \
    '$1 == "bench_area/row_drain" { for (k = 2; k <= NF; k++) if ($k ~ /^stream=[0-9]+\/[0-9]+$/) { split(substr($k, 8), f, "/"); $k = "stream=" f[1] "/" (f[2] - 1) } } { print }' \
    "+test=row_drain"

wait
for name in "${names[@]}"; do
    grep -v '^TALLY ' "$scratch/$name.verdict"
    if ! read -r _ case_caught case_missed case_expected < <(grep '^TALLY ' "$scratch/$name.verdict"); then
        echo "$name: no verdict"
        missed=$((missed + 1))
        continue
    fi
    caught=$((caught + case_caught))
    missed=$((missed + case_missed))
    expected=$((expected + case_expected))
done

echo "$caught caught, $missed missed"
[ "$missed" -eq 0 ] && [ "$caught" -eq "$expected" ]
