#!/bin/bash
# Flat timing across both levels in one mode and corner
# Usage: flat_timing.sh MODE CORNER [top|partition]
set -euo pipefail

mode=${1:?usage: flat_timing.sh func|shift SS|FF [top|partition]}
corner=${2:?usage: flat_timing.sh func|shift SS|FF [top|partition]}
level=${3:-top}
root=$(cd "$(dirname "$0")/../.." && pwd)
case $mode in func|shift) ;; *) echo "flat_timing: unknown mode $mode" >&2; exit 1 ;; esac
case $corner in SS|FF) ;; *) echo "flat_timing: unknown corner $corner" >&2; exit 1 ;; esac

export FLAT_LEVEL=$level FLAT_CORNER=$corner SIGNOFF_MODE=$mode LOMPOC_MODE=$mode
export FLAT_PARTITION_DIR=${FLAT_PARTITION_DIR:-$root/build/flow/lompoc_partition/results/asap7/lompoc_partition/base}
export FLAT_TOP_DIR=${FLAT_TOP_DIR:-$root/build/flowtop/results/asap7/lompoc_dae/eco}
needed=("$FLAT_PARTITION_DIR/6_final.v" "$FLAT_PARTITION_DIR/6_final.spef")
case $level in
    top)
        export FLAT_SDC=${FLAT_SDC:-$root/constraints/lompoc_dae.sdc}
        needed+=("$FLAT_TOP_DIR/6_final.v" "$FLAT_TOP_DIR/6_final.spef") ;;
    partition)
        export FLAT_SDC=${FLAT_SDC:-$root/constraints/lompoc_partition.sdc} ;;
    *) echo "flat_timing: unknown level $level" >&2; exit 1 ;;
esac
for file in "${needed[@]}" "$FLAT_SDC"; do
    [ -f "$file" ] || { echo "flat_timing: missing $file" >&2; exit 1; }
done

out=${FLAT_OUT:-$root/build/timing}
mkdir -p "$out"
suffix=$([ "$level" = top ] && echo "" || echo "_partition")
export FLAT_REPORT=$out/flat_${mode}_${corner}${suffix}.rpt
export FLAT_UNANNOTATED=$out/flat_${mode}_${corner}${suffix}.unannotated
log=$out/flat_${mode}_${corner}${suffix}.log
export FLAT_LIBERTY=$("$root/scripts/timing/liberty.sh" "$corner" | tr '\n' ' ')
rm -f "$FLAT_REPORT" "$FLAT_UNANNOTATED"

timeout 1800 sta -no_init -no_splash -exit -threads 4 "$root/scripts/timing/flat_timing.tcl" >"$log" 2>&1 ||
    { echo "flat_timing: sta failed, see $log" >&2; exit 1; }

# Verdict
failed=()
# Link problems show as warnings in sta: a cell or module that is not found becomes a black box.
if grep -E "^(Error|Warning)" "$log" | grep -v "Warning 1212" | grep -qiE "not found|undefined|unknown|black box|Error"; then
    failed+=("link or read errors in $log")
fi
grep -q "^Found [0-9]* unannotated drivers" "$FLAT_UNANNOTATED.all" 2>/dev/null ||
    failed+=("no parasitic annotation report")
unannotated=$(wc -l <"$FLAT_UNANNOTATED" 2>/dev/null || echo missing)
[ "$unannotated" != missing ] && [ "$unannotated" -eq 0 ] ||
    failed+=("$unannotated loaded nets without parasitics (see $FLAT_UNANNOTATED)")
setup=$(sed -n 's/^worst setup slack \(-\?[0-9.]*\) ps.*/\1/p' "$FLAT_REPORT" 2>/dev/null)
hold=$(sed -n 's/^worst hold slack \(-\?[0-9.]*\) ps.*/\1/p' "$FLAT_REPORT" 2>/dev/null)
[ -n "$setup" ] && [ -n "$hold" ] || failed+=("no worst slack line in $FLAT_REPORT")
[ "$(grep -c "slack (" "$FLAT_REPORT" 2>/dev/null || true)" -ge 2 ] || failed+=("no path with a slack line in $FLAT_REPORT")
grep -q "The 20 worst hold paths across" "$FLAT_REPORT" 2>/dev/null || failed+=("no boundary section in $FLAT_REPORT")
if [ "$level" = top ]; then
    # Reported, not judged here (the target check judges the latency match); it must be there.
    [ "$(grep -c "^clock latency difference, top minus u_partition" "$FLAT_REPORT" 2>/dev/null || true)" = 4 ] ||
        failed+=("no clock latency for each of the four partitions in $FLAT_REPORT")
fi
# Sign-off wants no negative slack, and neither does the flat run.
for check in "setup:$setup" "hold:$hold"; do
    value=${check#*:}
    [ -n "$value" ] && awk -v v="$value" 'BEGIN { exit !(v < 0) }' && failed+=("${check%%:*} slack $value ps is negative")
done

echo "flat $level $mode $corner: setup WNS ${setup:-?} ps, hold WNS ${hold:-?} ps, $unannotated loaded nets unannotated"
[ "$level" = top ] && grep "^clock latency" "$FLAT_REPORT" 2>/dev/null || true
if [ ${#failed[@]} -gt 0 ]; then
    printf 'FAIL: %s\n' "${failed[@]}"
    exit 1
fi
echo "PASS (report $FLAT_REPORT)"
