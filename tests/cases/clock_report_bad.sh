#!/usr/bin/env bash
# The clock report must fail without the FF sequential view, on a missing or
# clockless SPEF, on a register whose clock pin is left open, on a slice
# insertion delay outside 1.1's bound, and on a pending row that gives another
# figure than the one measured.

set -u
cd "$(dirname "$0")/../.."

slice=${SLICE_DB:-}
for database in build/poe_slice/final/6_final.odb build/poe_slice/route/5_route.odb build/poe_slice/cts/4_cts.odb; do
    if [ -z "$slice" ] && [ -f "$database" ]; then
        slice=$database
    fi
done
scratch=build/check/clock_bad
mkdir -p "$scratch"
if [ -z "$slice" ]; then
    echo "no slice database with a clock tree"
    echo "0 passed, 1 failed"
    exit 1
fi

# Kit views and paths as the flow sets them
setting() {
    make -s -f flow/stages.mk LEVEL=poe_slice --eval='print-%: ; @echo $($*)' "print-$1"
}
export SS_LIB_FILES FF_LIB_FILES MACRO_LIB_FILES PLATFORM_DIR
SS_LIB_FILES=$(setting SS_LIB_FILES)
FF_LIB_FILES=$(setting FF_LIB_FILES)
MACRO_LIB_FILES=$(setting MACRO_LIB_FILES)
PLATFORM_DIR=$(setting PLATFORM_DIR)

passed=0
failed=0

expect_fail() {
    local name=$1 pattern=$2
    shift 2
    local log=$scratch/$name.log
    env LAYOUT_LEVEL=poe_slice "$@" \
        openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -E -m1 "^FAIL clock_report: .*$pattern" "$log")
    if [ "$status" -ne 0 ] && [ -n "$line" ]; then
        echo "$name: failed as expected (${line:0:160})"
        passed=$((passed + 1))
    else
        echo "$name: not caught (exit $status)"
        grep -v -e '^\[WARNING' "$log" | tail -5
        failed=$((failed + 1))
    fi
}

make_bad() {
    local name=$1 kind=$2
    shift 2
    env "$@" LAYOUT_DB="$slice" BAD_KIND="$kind" \
        openroad -exit -no_init -no_splash -threads 4 tests/cases/layout_bad_input.tcl > "$scratch/$name.make.log" 2>&1
}

# FF corner without its sequential cells
expect_fail missing_view "no FF view" LAYOUT_DB="$slice" FF_LIB_FILES="$(echo "$FF_LIB_FILES" | tr ' ' '\n' | grep -v _SEQ_ | xargs)"

# SPEF named but not there
expect_fail missing_spef "cannot read" LAYOUT_DB="$slice" SPEF="$scratch/none.spef"

# SPEF without the clock nets
make_bad bare_clock bare_clock_spef BAD_SPEF="$scratch/bare_clock.spef"
expect_fail bare_clock "clock nets without parasitics" LAYOUT_DB="$slice" SPEF="$scratch/bare_clock.spef"

# A scan flop with its clock pin open
make_bad unclocked unclocked BAD_DB="$scratch/unclocked.odb"
expect_fail unclocked "without a propagated arrival" LAYOUT_DB="$scratch/unclocked.odb"

# The tree's root at the smallest buffer, which delays every register
make_bad slow_root slow_root BAD_DB="$scratch/slow_root.odb"
expect_fail slow_root "slice insertion .* bound" LAYOUT_DB="$scratch/slow_root.odb"

# The slice on estimated wires, out of the bound, listed with another figure
# or with digits that the measured figure merely ends in
env LAYOUT_LEVEL=poe_slice LAYOUT_DB="$slice" openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl \
    > "$scratch/listed.log" 2>&1
measured=$(sed -n 's/^[A-Z]* clock_report: slice insertion \([0-9.]*\) ps at SS.*/\1/p' "$scratch/listed.log")
if [ -z "$measured" ]; then
    echo "listed: no slice insertion in $scratch/listed.log"
    failed=$((failed + 1))
else
    echo "clock_report/poe_slice  insertion $(awk -v m="$measured" 'BEGIN { printf "%.1f", m + 1 }') ps at SS" > "$scratch/other.pending"
    expect_fail other_figure "(not as listed|met but listed)" LAYOUT_DB="$slice" CLOCK_PENDING="$scratch/other.pending"
    echo "clock_report/poe_slice  insertion ${measured#?} ps at SS" > "$scratch/tail.pending"
    expect_fail figure_tail "(not as listed|met but listed)" LAYOUT_DB="$slice" CLOCK_PENDING="$scratch/tail.pending"
fi

rm -f "$scratch/bare_clock.spef"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
