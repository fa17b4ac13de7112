#!/bin/bash
# The stage-margin check must fail on a run whose global-route repair planned for 60 ps.
set -euo pipefail
repo=$(cd "$(dirname "$0")/.." && pwd)
logs=${1:-$repo/build/flow/lompoc_partition/logs/asap7/lompoc_partition/base}
results=${2:-$repo/build/flow/lompoc_partition/results/asap7/lompoc_partition/base}
work=$(mktemp -d /tmp/stage_margins.XXXXXX)
trap 'rm -rf "$work"' EXIT

cp "$logs"/{2_1_floorplan,4_1_cts,5_1_grt,5_2_route}.log "$work"/
sed -i 's/^repair_timing -setup_margin [0-9.]* /repair_timing -setup_margin 60 /' "$work/5_1_grt.log"
grep -q "^repair_timing -setup_margin 60 " "$work/5_1_grt.log" || { echo "self-test: no repair line to damage"; exit 1; }

if python3 "$repo/scripts/check_stage_margins.py" "$work" "$results"; then
    echo "stage-margin self-test: FAIL (a 60 ps margin passed)"
    exit 1
fi
echo "stage-margin self-test: PASS (the 60 ps margin failed as it should)"

# A timing ECO that planned for 60 ps must fail too, and so must an ECO folder without an ECO log.
cp "$logs"/5_1_grt.log "$work/5_1_grt.log"
mkdir -p "$work/eco"
if python3 "$repo/scripts/check_stage_margins.py" "$work" "$results" "$work/eco"; then
    echo "stage-margin self-test: FAIL (an ECO folder without a log passed)"
    exit 1
fi
echo "repair_timing -setup -setup_margin 60 -sequence vt_swap -verbose" >"$work/eco/5_eco_vt.log"
if python3 "$repo/scripts/check_stage_margins.py" "$work" "$results" "$work/eco"; then
    echo "stage-margin self-test: FAIL (a timing ECO with a 60 ps margin passed)"
    exit 1
fi
echo "repair_timing -setup -setup_margin 10 -sequence vt_swap -verbose" >"$work/eco/5_eco_vt.log"
python3 "$repo/scripts/check_stage_margins.py" "$work" "$results" "$work/eco" ||
    { echo "stage-margin self-test: FAIL (a timing ECO with a 10 ps margin failed)"; exit 1; }
echo "stage-margin self-test: PASS (ECO folder without a log and a 60 ps timing ECO failed, 10 ps passed)"
