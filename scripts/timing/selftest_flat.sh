#!/bin/bash
# The flat-timing driver on damaged inputs, with the partition alone
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=/tmp/timing/selftest_flat
rm -rf "$work" && mkdir -p "$work"
base=$root/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
for file in "$base/6_final.v" "$base/6_final.spef"; do
    [ -f "$file" ] || { echo "selftest_flat: missing $file"; exit 1; }
done
failures=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
        echo "ok    $name: expected $want ($(grep -E '^(PASS|FAIL|flat_timing)' "$work/$name.log" | head -1))"
    else
        echo "WRONG $name: expected $want, exit status $status (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}
flat() { FLAT_OUT=$work/$1 FLAT_PARTITION_DIR=$2 "$root/scripts/timing/flat_timing.sh" func SS partition; }

# No SPEF
mkdir -p "$work/no_spef"
ln -s "$base/6_final.v" "$work/no_spef/6_final.v"
expect fail missing_spef flat missing_spef "$work/no_spef"

# One cell of the netlist renamed to a cell that no library has
mkdir -p "$work/bad_cell"
sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx2_ASAP7_75t_Q /' "$base/6_final.v" >"$work/bad_cell/6_final.v"
ln -s "$base/6_final.spef" "$work/bad_cell/6_final.spef"
expect fail link_error flat link_error "$work/bad_cell"

# Fifty nets dropped from the SPEF
mkdir -p "$work/short_spef"
ln -s "$base/6_final.v" "$work/short_spef/6_final.v"
awk '/^\*D_NET/ { dropped = (++count % 200 == 0 && count <= 10000) } !dropped { print } /^\*END/ { dropped = 0 }' \
    "$base/6_final.spef" >"$work/short_spef/6_final.spef"
expect fail unannotated_nets flat unannotated_nets "$work/short_spef"

# One loaded net dropped from the SPEF: the bar is none
mkdir -p "$work/one_net"
ln -s "$base/6_final.v" "$work/one_net/6_final.v"
awk '/^\*D_NET/ { dropped = (++count == 1000) } !dropped { print } /^\*END/ { dropped = 0 }' \
    "$base/6_final.spef" >"$work/one_net/6_final.spef"
expect fail one_unannotated_net flat one_unannotated_net "$work/one_net"

# Constraints without a clock, so that no path has a slack
printf 'set_load 5 [all_outputs]\n' >"$work/no_clock.sdc"
expect fail no_slack env FLAT_SDC=$work/no_clock.sdc FLAT_OUT=$work/no_slack FLAT_PARTITION_DIR=$base \
    "$root/scripts/timing/flat_timing.sh" func SS partition

# The clock at a fifth of its period, so that setup slack is negative
sed 's/create_clock -name clk -period 1176 /create_clock -name clk -period 235 /' \
    "$root/constraints/lompoc_partition.sdc" >"$work/fast_clock.sdc"
grep -q "period 235 " "$work/fast_clock.sdc" || { echo "selftest_flat: the clock line was not found"; exit 1; }
expect fail negative_slack env FLAT_SDC=$work/fast_clock.sdc FLAT_OUT=$work/negative_slack FLAT_PARTITION_DIR=$base \
    "$root/scripts/timing/flat_timing.sh" func SS partition

[ $failures -eq 0 ] && echo "selftest_flat: PASS" || echo "selftest_flat: FAIL ($failures wrong)"
exit $((failures > 0))
