#!/usr/bin/env bash
# The scan shift check must fail when a chain is one flop shorter than stated.

cd "$(dirname "$0")/../.."
read -r -a lengths <<< "$(sed -n 's/^scan_chains //p' build/poe_slice/place/metrics.txt)"
[ "${#lengths[@]}" -eq 8 ] || { echo "no chain lengths in the placement metrics"; exit 1; }
if bash scripts/scan_shift.sh poe_slice "+length3=$((lengths[3] - 1))" > build/scan_shift_bad.log 2>&1; then
    echo "scan shift check passed with a wrong chain length"
    exit 1
fi
grep -q "^SCAN FAIL" build/scan_shift_bad.log || { echo "scan shift check did not run"; exit 1; }
echo "scan shift check fails on a wrong chain length, as it should"
