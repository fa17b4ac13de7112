#!/bin/bash
# The density model's fit and SPEF scaling on inputs whose verdict is known
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${COUPLING_BASE:-$root/build/flow/lompoc_partition/results/asap7/lompoc_partition/base}
work=/tmp/timing/selftest_rc_coupling
rm -rf "$work" && mkdir -p "$work"
tables=(--table "$FLOW_HOME/platforms/asap7/setRC.tcl" --table "$root/flow/common/layer_rc/asap7_layer_rc.tcl")
failures=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name: expected $want ($(grep -E '^(rc_coupling|table)' "$work/$name.log" | head -1))"
    else
        echo "WRONG $name: expected $want, exit status $status (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}
fit() {
    local folder=$1 extraction=$2
    shift 2
    python3 "$root/scripts/timing/rc_coupling.py" fit --name selftest --global-odb "$base/5_1_grt.odb" \
        --extraction "$extraction" "${tables[@]}" --work "$work/$folder" --report "$work/$folder.txt" "$@"
}

# The table's own estimate as the extraction: every net within 10%, and the ratios all 1
GRT_ODB=$base/5_1_grt.odb GRT_LIBERTY=$("$root/scripts/timing/liberty.sh" SS | head -1) \
    GRT_JOBS="$work/reference.spef $FLOW_HOME/platforms/asap7/setRC.tcl $root/flow/common/layer_rc/asap7_layer_rc.tcl" \
    openroad -exit -no_init -no_splash -threads 2 "$root/scripts/timing/grt_parasitics.tcl" >"$work/reference.log" 2>&1 ||
    { echo "WRONG reference: no estimate written (see $work/reference.log)"; exit 1; }
expect pass self_reference fit self "$work/reference.spef"
awk -F'\t' 'NR > 1 && ($7 < 0.999 || $7 > 1.001) { bad++ } END { exit bad > 0 }' "$work/self/nets.tsv" &&
    echo "ok    self_ratios: every ratio 1" || { echo "WRONG self_ratios"; failures=$((failures + 1)); }

# Bad inputs
expect fail missing_extraction fit missing "$work/none.spef"
cp -r "$work/self" "$work/short_line"
sed -i '5s/.*/40185 16815 M2/' "$work/short_line/segments.txt"
expect fail unparsed_segment fit short_line "$work/reference.spef" --reuse
sed '/^\*D_NET/,$d' "$work/reference.spef" >"$work/no_nets.spef"
expect fail no_nets fit self "$work/no_nets.spef" --reuse
printf 'net\tratio\nno_such_net\t1.2\n' >"$work/unknown.tsv"
expect fail scale_unknown_net python3 "$root/scripts/timing/rc_coupling.py" scale --spef "$work/reference.spef" \
    "${tables[@]}" --ratios "$work/unknown.tsv" --out "$work/unknown.spef"
printf 'net\tratio\n_00002_\n' >"$work/short_row.tsv"
expect fail scale_short_row python3 "$root/scripts/timing/rc_coupling.py" scale --spef "$work/reference.spef" \
    "${tables[@]}" --ratios "$work/short_row.tsv" --out "$work/short_row.spef"

# A scaled net carries its ratio in the written total
head -2 "$work/self/nets.tsv" | awk -F'\t' 'NR == 1 { print; next } { $7 = 1.25; print }' OFS='\t' >"$work/one.tsv"
expect pass scale_one_net python3 "$root/scripts/timing/rc_coupling.py" scale --spef "$work/reference.spef" \
    "${tables[@]}" --ratios "$work/one.tsv" --out "$work/one.spef"

[ $failures -eq 0 ] && echo "selftest_rc_coupling: PASS" || echo "selftest_rc_coupling: FAIL ($failures wrong)"
exit $((failures > 0))
