#!/usr/bin/env bash
# The four-state check must fail when reset is never applied.

cd "$(dirname "$0")/../.."
if bash scripts/four_state.sh +skip_reset > build/four_state_bad.log 2>&1; then
    echo "four-state check passed without a reset"
    exit 1
fi
grep -q "^FOUR-STATE FAIL" build/four_state_bad.log || { echo "four-state check did not run"; exit 1; }
echo "four-state check fails without a reset, as it should"
