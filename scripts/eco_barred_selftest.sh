#!/bin/bash
# The timing ECO's barred-master check must name a cell of a barred master (scripts/eco_barred_selftest.tcl).
# Usage: eco_barred_selftest.sh ODB (any placed database of the project; it is only read)
set -euo pipefail
odb=${1:?usage: eco_barred_selftest.sh ODB}
root=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$odb" ] || { echo "eco barred self-test: missing $odb" >&2; exit 1; }
dont_use=$(make -s -C "$root/flow/top" -f - <<<$'include Makefile\np:;@echo $(DONT_USE_CELLS)' p)
[ -n "$dont_use" ] || { echo "eco barred self-test: no DONT_USE_CELLS from flow/top" >&2; exit 1; }
log=$(mktemp /tmp/eco_barred_selftest.XXXXXX.log)
REPO_DIR=$root SELFTEST_ODB=$odb DONT_USE_CELLS="$dont_use" \
    openroad -exit -no_init -no_splash -threads 1 "$root/scripts/eco_barred_selftest.tcl" >"$log" 2>&1 || true
cat "$log"
grep -q "^ECO BARRED SELFTEST PASS" "$log" || { echo "eco barred self-test: FAIL (log $log)"; exit 1; }
