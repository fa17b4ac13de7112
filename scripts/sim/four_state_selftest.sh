#!/bin/bash
# The four-state run must fail on a copy of branch_forward.sv whose first-stage valid has lost its reset.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=/tmp/sim/four_state_selftest
mkdir -p "$work"

sed '/^\s*branch_valid <= 1'"'"'b0;$/d' "$repo/rtl/partition/branch_forward.sv" > "$work/branch_forward.sv"
if cmp -s "$repo/rtl/partition/branch_forward.sv" "$work/branch_forward.sv"; then
    echo "four-state self-test: FAIL (the reset line to remove was not found)"
    exit 1
fi
diff "$repo/rtl/partition/branch_forward.sv" "$work/branch_forward.sv"

FOUR_STATE_REPLACE=$work/branch_forward.sv FOUR_STATE_WORK=$work "$here/four_state.sh" > "$work/selftest.log" 2>&1
status=$?
grep -E "^(X after|replaced|FOUR-STATE)" "$work/selftest.log"
if [ $status -eq 0 ] || ! grep -qE "^X after edge [0-9]+: core[0-3]_branch_valid" "$work/selftest.log"; then
    echo "four-state self-test: FAIL (the run passed, or missed the unknown branch valid; log in $work/selftest.log)"
    exit 1
fi
echo "four-state self-test: PASS (the run failed on the unreset register as it should)"
