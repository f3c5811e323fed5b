#!/usr/bin/env bash
# Area bench: tb/poe_tb_area.sv on the RTL in Verilator, one simulation a line of tb/runs_area.txt.
# BENCH_AREA_RTL stands in for the rtl folder, BENCH_AREA_OUT for the build folder and
# BENCH_AREA_PENDING for signoff/pending, so that a changed copy can be run beside the real one.

set -u
cd "$(dirname "$0")/.."

rtl=${BENCH_AREA_RTL:-rtl}
out=${BENCH_AREA_OUT:-build/bench_area}
runs=tb/runs_area.txt
seconds=${BENCH_AREA_SECONDS:-120}
mkdir -p "$out"

# file list of the design, with rtl/ moved to the chosen folder
mapfile -t files < <(python3 - "$rtl" <<'PY'
import json, sys
rtl = sys.argv[1]
for name in json.load(open("designs/poe_top.json"))["files"]:
    print(rtl + name[3:] if name.startswith("rtl/") else name)
PY
)
if [ "${#files[@]}" -eq 0 ]; then
    echo "BENCH FAIL: no design files in designs/poe_top.json"
    exit 1
fi
for name in "${files[@]}"; do
    [ -f "$name" ] || { echo "BENCH FAIL: missing $name"; exit 1; }
done

# One simulation thread and a fixed make width, so that every run repeats.
rm -rf "$out/obj"
if ! verilator --timing --timescale 1ns/1ps --assert --threads 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --cc --main --exe --build -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
        --Mdir "$out/obj" --top-module poe_tb_area -o bench \
        model/fakeregfile_64x64.sv model/fakeregfile_128x64.sv "${files[@]}" \
        model/poe_ref.sv tb/poe_channel_model.sv tb/poe_tb_area.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "BENCH FAIL: build, see $out/build.log"
    exit 1
fi

# A run passes with BENCH PASS. A run without errors whose figures miss their goals ends in a line
# "BENCH MISS TEST KEY=A/B ...", each token a figure of the test (row_drain prints stream=192/225 for
# 192 writes released over 225 cycles). A test listed in signoff/pending under bench_area/TEST is a
# known miss only if every run of it ends in BENCH MISS with exactly the KEY=A/B tokens that its row
# states, in any order. Any other outcome of a listed test fails: an error, a time-out, other figures,
# and a pass, since its row must then go.
pending=${BENCH_AREA_PENDING:-signoff/pending}
declare -A stated
while read -r key text; do
    [[ $key == bench_area/* ]] || continue
    stated[${key#bench_area/}]=$(grep -oE '\b[a-z_]+=[0-9]+/[0-9]+\b' <<< "$text" | sort | xargs)
done < <(cat "$pending" 2>/dev/null)
declare -A ran

passed=0
failed=0
misses=0
while read -r line; do
    [ -z "$line" ] && continue
    name=$(echo "$line" | tr -d '+' | tr ' =' ',_')
    log=$out/$name.log
    test=$(echo "$line" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    ran[$test]=1
    start=$EPOCHREALTIME
    timeout "$seconds" "$out/obj/bench" +verilator+seed+1 $line > "$log" 2>&1
    status=$?
    took=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
    measured=""
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (timed out after $seconds s)"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL (exit $status)"
    elif grep -q "BENCH FAIL\|%Error" "$log"; then
        verdict="FAIL (error in log)"
    elif grep -q "^BENCH PASS" "$log"; then
        verdict=PASS
    elif grep -q "^BENCH MISS $test " "$log"; then
        measured=$(grep -m 1 "^BENCH MISS $test " "$log" | cut -d' ' -f4- | tr ' ' '\n' | sort | xargs)
        verdict=MISS
    else
        verdict="FAIL (no verdict line)"
    fi

    listed=${stated[$test]+yes}
    case "$verdict" in
        PASS)
            if [ -n "$listed" ]; then
                verdict="FAIL (passed, but signoff/pending lists bench_area/$test)"
                failed=$((failed + 1))
            else
                passed=$((passed + 1))
            fi
            ;;
        MISS)
            if [ -z "$listed" ]; then
                verdict="FAIL (short of its goal: $measured)"
                failed=$((failed + 1))
            elif [ "$measured" = "${stated[$test]}" ]; then
                verdict="listed miss ($measured)"
                misses=$((misses + 1))
            else
                verdict="FAIL (measured $measured, signoff/pending states ${stated[$test]:-no figure})"
                failed=$((failed + 1))
            fi
            ;;
        *)
            first=$(grep -m 1 "BENCH FAIL\|%Error" "$log")
            [ -n "$first" ] && verdict="$verdict: $first"
            failed=$((failed + 1))
            ;;
    esac
    echo "$line: $verdict, $took s"
done < "$runs"

for test in "${!stated[@]}"; do
    if [ -z "${ran[$test]:-}" ]; then
        echo "signoff/pending lists bench_area/$test, but $runs has no run of it"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed, $misses listed misses"
if [ $((passed + failed + misses)) -eq 0 ]; then
    echo "BENCH FAIL: $runs lists no run"
    exit 1
fi
[ "$failed" -eq 0 ]
