#!/bin/bash
# Global-route wire capacitance against extraction, with the platform's layer RC and the level's own
# Usage: check_layer_rc.sh LEVEL [TABLE [EXTRACTION]]
set -euo pipefail

level=${1:?usage: check_layer_rc.sh partition|top [TABLE [EXTRACTION]]}
root=$(cd "$(dirname "$0")/../.." && pwd)
case $level in
    partition) base=$root/build/flow/lompoc_partition/results/asap7/lompoc_partition/base
        flow_table=$root/flow/common/layer_rc/asap7_layer_rc.tcl ;;
    # The top's flow estimates with the platform's table alone (flow/top/wire_rc.tcl)
    top) base=$root/build/flowtop/results/asap7/lompoc_dae/base
        flow_table=$FLOW_HOME/platforms/asap7/setRC.tcl ;;
    *) echo "check_layer_rc: unknown level $level" >&2; exit 1 ;;
esac
table=${2:-$flow_table}
extraction=${3:-$base/6_final.spef}
platform=$FLOW_HOME/platforms/asap7/setRC.tcl
for file in "$base/5_1_grt.odb" "$extraction" "$table" "$platform"; do
    [ -f "$file" ] || { echo "check_layer_rc: missing $file" >&2; exit 1; }
done

work=${CHECK_WORK:-$root/build/timing/check_rc/$level}
mkdir -p "$work"

# Length table: 1 fF/um on every layer, no resistance
: >"$work/length.tcl"
for layer in M1 M2 M3 M4 M5 M6 M7 M8 M9; do
    echo "set_layer_rc -layer $layer -resistance 0 -capacitance 1" >>"$work/length.tcl"
done

export GRT_ODB=$base/5_1_grt.odb
export GRT_LIBERTY=$("$root/scripts/timing/liberty.sh" SS | head -1)
export GRT_JOBS="$work/length.spef $work/length.tcl
$work/platform.spef $platform
$work/fitted.spef $platform $table"
openroad -exit -no_init -no_splash -threads 2 "$root/scripts/timing/grt_parasitics.tcl" >"$work/grt_parasitics.log" 2>&1 ||
    { echo "check_layer_rc: openroad failed, see $work/grt_parasitics.log" >&2; exit 1; }

python3 "$root/scripts/timing/check_layer_rc.py" --extraction "$extraction" --length "$work/length.spef" \
    --estimate "platform=$work/platform.spef" --estimate "flow=$work/fitted.spef" --judge flow \
    --report "${CHECK_REPORT:-$root/build/timing/check_rc_$level.txt}"
