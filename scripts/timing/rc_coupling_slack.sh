#!/bin/bash
# Global-route slack with the density model's capacitance, against sign-off's slack table, SS, func
# Usage: rc_coupling_slack.sh LEVEL NETS_TSV [SIGNOFF_TABLE]
set -euo pipefail

level=${1:?usage: rc_coupling_slack.sh partition|top NETS_TSV [SIGNOFF_TABLE]}
nets=${2:?usage: rc_coupling_slack.sh partition|top NETS_TSV [SIGNOFF_TABLE]}
root=$(cd "$(dirname "$0")/../.." && pwd)
platform=$FLOW_HOME/platforms/asap7/setRC.tcl
case $level in
    partition)
        base=${COUPLING_BASE:-$root/build/flow/lompoc_partition/results/asap7/lompoc_partition/base}
        sdc=$root/constraints/lompoc_partition.sdc
        tables="$platform $root/flow/common/layer_rc/asap7_layer_rc.tcl"
        signoff_run=lompoc_partition ;;
    top)
        base=${COUPLING_BASE:-$root/build/flowtop/results/asap7/lompoc_dae/base}
        sdc=$root/constraints/lompoc_dae.sdc
        # The top's flow estimates with the platform's table alone (flow/top/wire_rc.tcl)
        tables=$platform
        signoff_run=lompoc_dae ;;
    *) echo "rc_coupling_slack: unknown level $level" >&2; exit 1 ;;
esac
signoff_table=${3:-$root/build/signoff/$signoff_run/timing/func/SS/sta.tsv}
for file in "$base/5_1_grt.odb" "$nets" "$signoff_table" "$sdc" $tables; do
    [ -f "$file" ] || { echo "rc_coupling_slack: missing $file" >&2; exit 1; }
done

work=${COUPLING_WORK:-$root/build/timing/rc_coupling/$level/slack}
mkdir -p "$work"
export LOMPOC_MODE=func SIGNOFF_MODE=func SLACK_SDC=$sdc SLACK_ODB=$base/5_1_grt.odb
export SLACK_LIBERTY=$("$root/scripts/timing/liberty.sh" SS | tr '\n' ' ')
if [ "$level" = top ]; then
    view=${PARTITION_VIEW:-$root/build/flow/lompoc_partition/views/lompoc_partition_slow.lib}
    [ -f "$view" ] || { echo "rc_coupling_slack: missing $view" >&2; exit 1; }
    SLACK_LIBERTY="$SLACK_LIBERTY $view"
fi

# The table's estimate as SPEF, once as written and once scaled net by net
GRT_ODB=$SLACK_ODB GRT_LIBERTY=$(echo $SLACK_LIBERTY | cut -d' ' -f1) GRT_JOBS="$work/table.spef $tables" \
    openroad -exit -no_init -no_splash -threads 2 "$root/scripts/timing/grt_parasitics.tcl" \
    >"$work/grt_parasitics.log" 2>&1 ||
    { echo "rc_coupling_slack: openroad failed, see $work/grt_parasitics.log" >&2; exit 1; }
table_options=()
for table in $tables; do table_options+=(--table "$table"); done
python3 "$root/scripts/timing/rc_coupling.py" scale --spef "$work/table.spef" "${table_options[@]}" \
    --out "$work/table_restored.spef"
python3 "$root/scripts/timing/rc_coupling.py" scale --spef "$work/table.spef" "${table_options[@]}" \
    --ratios "$nets" --out "$work/model.spef"

# Three sessions: the estimator itself, as correlate.sh runs it, and the two SPEFs (two threads each)
slack() {
    local name=$1
    shift
    env "$@" SLACK_OUT="$work/$name.tsv" openroad -exit -no_init -no_splash -threads 2 \
        "$root/scripts/timing/endpoint_slack.tcl" >"$work/$name.log" 2>&1 ||
        { echo "rc_coupling_slack: $name session failed, see $work/$name.log" >&2; return 1; }
}
slack estimator SLACK_RC_TABLES="$tables" SLACK_SPEF= &
estimator=$!
slack table_spef SLACK_SPEF="$work/table_restored.spef" || { kill $estimator; exit 1; }
wait $estimator || exit 1
slack model_spef SLACK_SPEF="$work/model.spef"

status=0
for name in estimator table_spef model_spef; do
    echo "== $name"
    python3 "$root/scripts/timing/correlate.py" --estimate "$work/$name.tsv" --reference "$signoff_table" \
        --report "$work/correlate_$name.txt" || status=1
done
exit $status
