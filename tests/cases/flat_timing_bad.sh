#!/usr/bin/env bash
# Flat timing must fail when the slice's SPEF is missing or cut short, when a
# slice port path breaks its budget, and when the pending row of that miss gives
# another figure.

cd "$(dirname "$0")/../.."
export TOP_NETLIST=${TOP_NETLIST:-build/poe_top/final/6_final.v}
export TOP_SPEF=${TOP_SPEF:-build/poe_top/final/6_final.spef}
export SLICE_NETLIST=${SLICE_NETLIST:-build/poe_slice/final/6_final.v}
good_spef=${SLICE_SPEF:-build/poe_slice/final/6_final.spef}
for file in "$TOP_NETLIST" "$TOP_SPEF" "$SLICE_NETLIST" "$good_spef"; do
    [ -s "$file" ] || { echo "no flat timing input at $file"; exit 1; }
done

scratch=build/flat/bad
rm -rf "$scratch"
mkdir -p "$scratch"

# The first half of the slice's nets, cut at a net boundary so that the file still parses
nets=$(grep -c '^\*D_NET' "$good_spef")
[ "$nets" -gt 1 ] || { echo "no nets in $good_spef"; exit 1; }
awk -v keep=$((nets / 2)) '/^\*D_NET/ && ++count > keep { exit } { print }' "$good_spef" > "$scratch/truncated.spef"

# case name, slice SPEF, the failure expected
expect_failure() {
    if SLICE_SPEF=$2 FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT=$scratch/$1 \
        sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > "$scratch/$1.log" 2>&1; then
        echo "flat timing passed with a $1 slice SPEF"
        exit 1
    fi
    grep -Eq "^FLAT FAIL: ($3)" "$scratch/$1.log" || { echo "flat timing did not fail on the $1 slice SPEF"; tail -5 "$scratch/$1.log"; exit 1; }
}
expect_failure missing "$scratch/missing.spef" "SLICE_SPEF"
expect_failure truncated "$scratch/truncated.spef" "read_spef|[0-9]+ nets without parasitics|[0-9]+ drivers are partially annotated"

# A spine output budget of 100 ps at 900 MHz, which the slowest spine output paths break
grade=900
sed -E "s/^( *$grade +\{spine_in [0-9]+ spine_out )[0-9]+/\1100/" constraints/poe_slice_func.sdc > "$scratch/tight.sdc"
if cmp -s constraints/poe_slice_func.sdc "$scratch/tight.sdc"; then
    echo "the spine output budget of grade $grade was not found in constraints/poe_slice_func.sdc"
    exit 1
fi
: > "$scratch/empty.pending"
export SPEED_GRADE=$grade FLAT_SLICE_SDC=$scratch/tight.sdc
FLAT_PENDING=$scratch/empty.pending expect_failure tight "$good_spef" ".*[0-9]+ port paths over budget"
over=$(grep -m 1 '^FLAT FAIL' "$scratch/tight.log" | grep -o '[0-9]* port paths over budget' | cut -d ' ' -f 1)
[ -n "$over" ] || { echo "no count of port paths over budget in $scratch/tight.log"; exit 1; }

# The same miss listed with one path fewer than it has
echo "flat_timing/$grade/func-SS  $((over - 1)) port paths over budget" > "$scratch/wrong.pending"
FLAT_PENDING=$scratch/wrong.pending expect_failure wrong_row "$good_spef" ".*not as listed"
unset SPEED_GRADE FLAT_SLICE_SDC
echo "flat timing fails on a missing or truncated slice SPEF, on $over port paths over a 100 ps spine output budget, and on a pending row that gives $((over - 1)), as it should"
