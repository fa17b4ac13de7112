#!/bin/bash
# Four-state simulation of the top-level RTL under Icarus
# FOUR_STATE_REPLACE names RTL files that stand in for the ones of the same name under rtl/.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${FOUR_STATE_WORK:-$repo/build/sim/four_state}
mkdir -p "$work"
rm -f "$work/four_state.vvp"

fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 1
}

# Sources, with any replacements
sources=()
for file in "$repo"/rtl/lib/*.sv "$repo"/rtl/partition/*.sv "$repo"/rtl/top/*.sv "$repo"/sim/*.v; do
    for replacement in ${FOUR_STATE_REPLACE:-}; do
        [ -s "$replacement" ] || fail "no file $replacement"
        [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
    done
    sources+=("$file")
done
for replacement in ${FOUR_STATE_REPLACE:-}; do
    printf '%s\n' "${sources[@]}" | grep -qxF "$replacement" || fail "$replacement replaces no RTL file"
    echo "replaced: $replacement"
done

# Control outputs of the port list against those the testbench checks
ports=$(sed -n 's/^\s*output\s\+logic\s*\(\[[^]]*\]\)\?\s*\([A-Za-z0-9_]\+\).*/\2/p' "$repo/rtl/top/lompoc_dae.sv" |
    grep -E '(_valid|_ready|credit|^scan_out)$' | sort)
[ -n "$ports" ] || fail "no control outputs found in rtl/top/lompoc_dae.sv"

# Compile
# Icarus widens the sensitivity of always_comb blocks that read a constant part-select
# ("sorry: constant selects"), which changes no result, so that note is filtered.
iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "$here/four_state_tb.sv" "${sources[@]}" \
    > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log"
[ $status -eq 0 ] && [ -s "$work/four_state.vvp" ] || fail "compile failed (see $work/compile.log)"

# Run
timeout 600 vvp -n "$work/four_state.vvp" > "$work/run.log" 2>&1
status=$?
grep -v "^checked: " "$work/run.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"
checked=$(sed -n 's/^checked: //p' "$work/run.log" | sort)
if [ "$ports" != "$checked" ]; then
    diff <(echo "$ports") <(echo "$checked") | sed -n 's/^</  not checked:/p; s/^>/  not a control output:/p'
    fail "the testbench's list differs from the port list"
fi
echo "control outputs checked: $(echo $ports | wc -w)"
grep -q "^four_state_tb: PASS" "$work/run.log" || fail "see $work/run.log"
echo "FOUR-STATE PASS"
