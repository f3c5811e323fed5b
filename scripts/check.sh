#!/usr/bin/env bash
# Landing checks: sign-off on the RTL, the slice through global placement,
# early constraint checks on both levels, and the floorplan check.

set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/check
mkdir -p "$LOGS"

passed=0
failed=0
failed_names=()

run_step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 30 "$LOGS/$name.log"
    fi
    tail -n 3 "$LOGS/$name.log" | sed 's/^/    | /'
}

# Design descriptions follow the committed file lists
run_step designs bash -c 'python3 scripts/design_json.py && git diff --exit-code designs'

# Sign-off verdicts that are not FAIL or ERROR exit 0
run_step lock signoff lock
run_step rtl_top signoff run signoff/poe_top.toml -j "$THREADS" \
    --only lock,design,bench,coverage,mutants --out build/check/signoff/poe_top
run_step rtl_slice signoff run signoff/poe_slice.toml -j "$THREADS" \
    --only lock,design,bench,coverage --out build/check/signoff/poe_slice

# Slice through global placement, failing on unconstrained endpoints,
# unmatched constraints, illegal macros and unconnected supplies
run_step bench_area bash scripts/bench_area.sh
run_step bench_area_bad bash tests/cases/bench_area_bad.sh

run_step place_slice make place-poe_slice NUM_CORES="$THREADS"
run_step early_slice signoff run signoff/poe_slice.toml -j "$THREADS" \
    --early build/poe_slice/place/3_place.odb --out build/check/signoff/poe_slice.early
run_step synth_top make synth-poe_top NUM_CORES="$THREADS"
run_step early_top signoff run signoff/poe_top.toml -j "$THREADS" \
    --early build/poe_top/synth/1_synth.v --out build/check/signoff/poe_top.early

# Four-state reset check in Icarus, and its failing case
run_step four_state bash scripts/four_state.sh
run_step four_state_bad bash tests/cases/four_state_bad.sh

# Floorplan and scan targets on the placed slice, and the check's own bad input
run_step floorplan_slice make check-floorplan-poe_slice
run_step floorplan_bad bash tests/cases/check_floorplan_bad.sh

# Scan shift through the placed slice's chains, and its failing case
run_step scan_slice bash scripts/scan_shift.sh poe_slice
run_step scan_bad bash tests/cases/scan_shift_bad.sh

# Hand-off SDC check on its own bad inputs
run_step handoff_bad bash tests/cases/handoff_check_bad.sh

# Hand-off pin check on its own bad abstracts and timing models
run_step handoff_pins_bad bash tests/cases/handoff_pins_bad.sh

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
