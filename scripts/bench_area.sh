#!/usr/bin/env bash
# Area bench: tb/poe_tb_area.sv on the RTL in Verilator, one simulation a line of tb/runs_area.txt.
# BENCH_AREA_RTL stands in for the rtl folder and BENCH_AREA_OUT for the build folder, so that a
# changed copy of the RTL can be run beside the real one.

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
        --cc --main --exe --build -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
        --Mdir "$out/obj" --top-module poe_tb_area -o bench \
        model/fakeregfile_64x64.sv model/fakeregfile_128x64.sv "${files[@]}" \
        model/poe_ref.sv tb/poe_channel_model.sv tb/poe_tb_area.sv > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "BENCH FAIL: build, see $out/build.log"
    exit 1
fi

# Tests listed in signoff/pending (key bench_area/TEST) are known misses: they
# still run, and a listed test that passes is an error, since its row must go.
mapfile -t listed < <(awk '$1 ~ /^bench_area\// { sub(/^bench_area\//, "", $1); print $1 }' signoff/pending 2>/dev/null)
declare -A missed

passed=0
failed=0
misses=0
while read -r line; do
    [ -z "$line" ] && continue
    name=$(echo "$line" | tr -d '+' | tr ' =' ',_')
    log=$out/$name.log
    start=$EPOCHREALTIME
    timeout "$seconds" "$out/obj/bench" +verilator+seed+1 $line > "$log" 2>&1
    status=$?
    took=$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }")
    if [ "$status" -eq 124 ]; then
        verdict="FAIL (timed out after $seconds s)"
    elif [ "$status" -ne 0 ]; then
        verdict="FAIL (exit $status)"
    elif ! grep -q "^BENCH PASS" "$log"; then
        verdict="FAIL (no pass line)"
    elif grep -q "BENCH FAIL\|%Error" "$log"; then
        verdict="FAIL (error in log)"
    else
        verdict=PASS
    fi
    test=$(echo "$line" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        first=$(grep -m 1 "BENCH FAIL\|%Error" "$log")
        [ -n "$first" ] && verdict="$verdict: $first"
        if printf '%s\n' "${listed[@]}" | grep -qx "$test"; then
            misses=$((misses + 1))
            missed[$test]=1
            verdict="listed miss, $verdict"
        else
            failed=$((failed + 1))
        fi
    fi
    echo "$line: $verdict, $took s"
done < "$runs"

for test in "${listed[@]}"; do
    if [ -z "${missed[$test]:-}" ]; then
        echo "signoff/pending lists bench_area/$test, but no run of it failed"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed, $misses listed misses"
if [ $((passed + failed + misses)) -eq 0 ]; then
    echo "BENCH FAIL: $runs lists no run"
    exit 1
fi
[ "$failed" -eq 0 ]
