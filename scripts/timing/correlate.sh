#!/bin/bash
# Setup slack at global route (the level's layer RC) against extracted sign-off slack, SS, func
# Usage: correlate.sh LEVEL [SIGNOFF_TABLE]
set -euo pipefail

level=${1:?usage: correlate.sh partition|top [SIGNOFF_TABLE]}
root=$(cd "$(dirname "$0")/../.." && pwd)
case $level in
    partition)
        base=$root/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
        sdc=$root/constraints/lompoc_partition.sdc
        final=$base
        flow_table=$root/flow/common/layer_rc/asap7_layer_rc.tcl
        signoff_run=lompoc_partition ;;
    top)
        base=$root/build/flowtop/results/asap7/lompoc_dae/base
        # The routed design that sign-off reads is the timing ECO's variant (same wires)
        final=$root/build/flowtop/results/asap7/lompoc_dae/eco
        sdc=$root/constraints/lompoc_dae.sdc
        # The top's flow estimates with the platform's table alone (flow/top/wire_rc.tcl)
        flow_table=$FLOW_HOME/platforms/asap7/setRC.tcl
        signoff_run=lompoc_dae ;;
    *) echo "correlate: unknown level $level" >&2; exit 1 ;;
esac
signoff_table=${2:-$root/build/signoff/$signoff_run/timing/func/SS/sta.tsv}
table=${RC_TABLE:-$flow_table}
platform=$FLOW_HOME/platforms/asap7/setRC.tcl
for file in "$base/5_1_grt.odb" "$final/6_final.odb" "$final/6_final.spef" "$sdc" "$table" "$platform"; do
    [ -f "$file" ] || { echo "correlate: missing $file" >&2; exit 1; }
done

work=${CORRELATE_WORK:-$root/build/timing/correlate/$level}
mkdir -p "$work"
export LOMPOC_MODE=func SIGNOFF_MODE=func
export SLACK_LIBERTY=$("$root/scripts/timing/liberty.sh" SS | tr '\n' ' ')
# The top times its partitions by their slow view, as sign-off does at that level.
if [ "$level" = top ]; then
    view=${PARTITION_VIEW:-$root/build/flow/lompoc_partition/views/lompoc_partition_slow.lib}
    [ -f "$view" ] || { echo "correlate: missing $view" >&2; exit 1; }
    SLACK_LIBERTY="$SLACK_LIBERTY $view"
fi
export SLACK_SDC=$sdc

# Global route, the level's layer RC, beside the extracted session (two threads each)
SLACK_ODB=$base/5_1_grt.odb SLACK_RC_TABLES="$platform $table" SLACK_SPEF= SLACK_OUT=$work/global_route.tsv \
    openroad -exit -no_init -no_splash -threads 2 "$root/scripts/timing/endpoint_slack.tcl" \
    >"$work/global_route.log" 2>&1 &
global_route=$!

# Final database with the flow's extraction
SLACK_ODB=$final/6_final.odb SLACK_SPEF=$final/6_final.spef SLACK_OUT=$work/extracted.tsv \
    openroad -exit -no_init -no_splash -threads 2 "$root/scripts/timing/endpoint_slack.tcl" \
    >"$work/extracted.log" 2>&1 ||
    { kill $global_route; echo "correlate: extracted session failed, see $work/extracted.log" >&2; exit 1; }
wait $global_route || { echo "correlate: global-route session failed, see $work/global_route.log" >&2; exit 1; }

# Sign-off's own table is the reference where it exists; our extracted session is then the record.
if [ -f "$signoff_table" ]; then
    reference=$signoff_table
    crosscheck=(--crosscheck "$work/extracted.tsv")
else
    echo "correlate: no sign-off table at $signoff_table, judging against $work/extracted.tsv"
    reference=$work/extracted.tsv
    crosscheck=()
fi
python3 "$root/scripts/timing/correlate.py" --estimate "$work/global_route.tsv" --reference "$reference" \
    "${crosscheck[@]}" --report "${CORRELATE_REPORT:-$root/build/timing/correlate_$level.txt}"
