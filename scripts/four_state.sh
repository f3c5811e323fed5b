#!/usr/bin/env bash
# Four-state simulation in Icarus: no control output of poe_top is unknown
# after reset. Extra arguments go to the simulation (e.g. +skip_reset).

set -eu
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
iverilog -g2012 -o "$out/sim" -s four_state_tb -f rtl/files.f \
    model/fakeregfile_64x64.sv model/fakeregfile_128x64.sv tests/cases/four_state_tb.sv \
    2> "$out/compile.log" || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "^FOUR-STATE PASS" "$out/sim.log"
