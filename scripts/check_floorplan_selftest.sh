#!/bin/bash
# The floorplan check must fail on a damaged copy of a good placed partition, naming each damage.
set -euo pipefail
odb=$1
work=$(mktemp -d /tmp/floorplan_selftest.XXXXXX)
CHECK_ODB=$odb BROKEN_ODB=$work/broken.odb openroad -exit -no_init -no_splash scripts/break_floorplan.tcl > $work/break.log 2>&1
set +e
CHECK_LEVEL=partition CHECK_ODB=$work/broken.odb CHECK_CONFIG=flow/lompoc_partition/config.mk \
    openroad -exit -no_init -no_splash scripts/check_floorplan.tcl > $work/check.log 2>&1
status=$?
set -e
missing=0
for item in pin_side_core_ macro_orientation; do
    grep -q "^FAIL  $item" $work/check.log || { echo "floorplan self-test: the check missed $item"; missing=1; }
done
if [ $status -eq 0 ] || ! grep -q "^FLOORPLAN FAIL" $work/check.log || [ $missing -ne 0 ]; then
    echo "floorplan self-test: FAIL (the check passed a damaged database; log in $work)"
    exit 1
fi
echo "floorplan self-test: PASS (the check failed the damaged database as it should)"
