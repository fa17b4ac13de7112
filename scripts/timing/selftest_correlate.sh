#!/bin/bash
# The correlation check on inputs whose verdict is known
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=/tmp/timing/selftest_correlate
rm -rf "$work" && mkdir -p "$work"
estimate=$root/build/timing/correlate/partition/global_route.tsv
reference=$root/build/signoff/lompoc_partition/timing/func/SS/sta.tsv
for file in "$estimate" "$reference"; do
    [ -f "$file" ] || { echo "selftest_correlate: missing $file (run make correlate-partition)"; exit 1; }
done
failures=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name: expected $want ($(grep -E '^(PASS|FAIL|correlate)' "$work/$name.log" | head -1))"
    else
        echo "WRONG $name: expected $want, exit status $status (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}
compare() { python3 "$root/scripts/timing/correlate.py" --estimate "$1" --reference "$2" --report "$work/$3.txt"; }

# The global-route table against itself
expect pass self_reference compare "$estimate" "$estimate" self_reference

# Sign-off's table with its ten worst setup endpoints 40 ps worse
awk -F'\t' 'BEGIN { OFS = "\t" } $1 == "slack" && $2 == "max" && $3 == "setup" { print $5, NR }' "$reference" |
    sort -g | head -10 | cut -f2 >"$work/shifted_lines"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == FNR { shifted[$1] = 1; next }
            FNR in shifted { $5 = sprintf("%.6f", $5 - 0.040) } { print }' "$work/shifted_lines" "$reference" >"$work/shifted.tsv"
expect fail shifted_40ps compare "$estimate" "$work/shifted.tsv" shifted_40ps

# A slack line that does not parse
{ cat "$reference"; printf 'slack\tmax\tsetup\t0\tnot-a-number\tsome/D\tsome/CLK\n'; } >"$work/unparsed.tsv"
expect fail unparsed_line compare "$estimate" "$work/unparsed.tsv" unparsed_line

# A missing table
expect fail missing_table compare "$estimate" "$work/none.tsv" missing_table

# The whole run with every fitted layer value 1.3 times too large
awk '/^set_layer_rc -layer/ { printf "set_layer_rc -layer %s -resistance %g -capacitance %g\n", $3, $5 * 1.3, $7 * 1.3; next }
     { print }' "$root/flow/common/layer_rc/asap7_layer_rc.tcl" >"$work/scaled.tcl"
expect fail scaled_rc_1.3 env RC_TABLE=$work/scaled.tcl CORRELATE_WORK=$work/scaled \
    CORRELATE_REPORT=$work/scaled.txt "$root/scripts/timing/correlate.sh" partition

[ $failures -eq 0 ] && echo "selftest_correlate: PASS" || echo "selftest_correlate: FAIL ($failures wrong)"
exit $((failures > 0))
