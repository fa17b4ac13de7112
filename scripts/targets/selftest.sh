#!/bin/bash
# Each target check must fail on a damaged copy of a good database: selftest.sh [partition|top]
# Damaged copies go under /tmp/targets/selftest. The top's cases take its placed database (TOP_PLACED), and
# the routed cases (M7 wiring, clock) the routed top that the check reads (TOP_FINAL, the ECO's variant).

set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
levels=${1:-partition top}
partition_results=$(realpath -ms "${PARTITION_RESULTS:-build/flow/lompoc_partition/results/asap7/lompoc_partition/base}")
top_results=$(realpath -ms "${TOP_RESULTS:-build/flowtop/results/asap7/lompoc_dae/base}")
top_placed=$(realpath -ms "${TOP_PLACED:-$top_results}")
# The routed top that the target check reads is the timing ECO's variant
top_final=$(realpath -ms "${TOP_FINAL:-build/flowtop/results/asap7/lompoc_dae/eco}")
work=/tmp/targets/selftest
rm -rf "$work"
mkdir -p "$work"
misses=0

# A results folder of links to the good one, with the named database replaced by a damaged copy
damaged() {
    local case=$1 source_dir=$2 database=$3 damage=$4
    shift 4
    local folder=$work/$case/results
    mkdir -p "$folder"
    for file in "$source_dir"/*; do ln -s "$file" "$folder/"; done
    rm -f "$folder/$database"
    if [ ! -r "$source_dir/$database" ]; then
        echo "missing $source_dir/$database" > "$work/$case/damage.log"
        return 1
    fi
    if [ "$damage" = pins ]; then
        CHECK_ODB="$source_dir/$database" BROKEN_ODB="$folder/$database" \
            openroad -exit -no_init -no_splash -threads 1 scripts/break_floorplan.tcl > "$work/$case/damage.log" 2>&1
    else
        env DAMAGE="$damage" SOURCE_ODB="$source_dir/$database" DAMAGED_ODB="$folder/$database" "$@" \
            openroad -exit -no_init -no_splash -threads 1 scripts/targets/damage.tcl > "$work/$case/damage.log" 2>&1
    fi
}

# Runs the targets on a folder and looks for the expected result in the named row
expect() {
    local case=$1 result=$2 row=$3 level=$4 stage=$5 checks=$6 variable=$7 folder=$8
    env "$variable=$folder" TARGET_CHECKS="$checks" TARGETS_OUT="$work/$case/out" \
        scripts/targets/check_targets.sh "$level" "$stage" > "$work/$case/check.log" 2>&1
    local status=$?
    local table=$work/$case/out/$level.txt
    [ "$stage" != routed ] && table=$work/$case/out/${level}_$stage.txt
    local seen=0
    if [ -f "$table" ] && grep -Fq "$row" "$table" && grep -F "$row" "$table" | grep -Eq "[[:space:]]$result\$"; then seen=1; fi
    if [ "$result" = FAIL ] && [ $seen = 1 ] && [ $status -ne 0 ]; then
        echo "pass  $case: $row failed, status $status"
    elif [ "$result" = PASS ] && [ $seen = 1 ] && [ $status -eq 0 ]; then
        echo "pass  $case: $row passed"
    else
        echo "FAIL  $case: expected $result in \"$row\", status $status (see $work/$case)"
        misses=$((misses + 1))
    fi
}

if [[ " $levels " == *" partition "* ]]; then
    if damaged slvt "$partition_results" 6_final.odb slvt; then
        expect slvt FAIL "SLVT share, logic cells" partition routed vt PARTITION_RESULTS "$work/slvt/results"
    else
        echo "FAIL  slvt: no damaged database ($work/slvt/damage.log)"; misses=$((misses + 1))
    fi

    if damaged m7_partition "$partition_results" 6_final.odb m7_wire; then
        expect m7_partition FAIL "Signal wire layers" partition routed layers PARTITION_RESULTS "$work/m7_partition/results"
    else
        echo "FAIL  m7_partition: no damaged database ($work/m7_partition/damage.log)"; misses=$((misses + 1))
    fi

    if damaged m7_strap_partition "$partition_results" 6_final.odb m7_strap; then
        expect m7_strap_partition FAIL "Supply wire layers" partition routed layers PARTITION_RESULTS "$work/m7_strap_partition/results"
    else
        echo "FAIL  m7_strap_partition: no damaged database ($work/m7_strap_partition/damage.log)"; misses=$((misses + 1))
    fi

    if damaged clock "$partition_results" 6_final.odb clock; then
        expect clock FAIL "Partition clock tree built (SS)" partition routed clock PARTITION_RESULTS "$work/clock/results"
    else
        echo "FAIL  clock: no damaged database ($work/clock/damage.log)"; misses=$((misses + 1))
    fi

    if damaged pins "$partition_results" 6_final.odb pins; then
        expect pins FAIL "Pins pin_side_core_ (routed)" partition routed pins PARTITION_RESULTS "$work/pins/results"
    else
        echo "FAIL  pins: no damaged database ($work/pins/damage.log)"; misses=$((misses + 1))
    fi

    # The routed database in place of the placed one
    mkdir -p "$work/utilization/results"
    for file in "$partition_results"/*; do ln -s "$file" "$work/utilization/results/"; done
    ln -sf "$partition_results/6_final.odb" "$work/utilization/results/3_place.odb"
    expect utilization FAIL "Utilization, placed" partition routed utilization PARTITION_RESULTS "$work/utilization/results"

    # A truncated database, which the tool cannot read
    mkdir -p "$work/truncated/results"
    for file in "$partition_results"/*; do ln -s "$file" "$work/truncated/results/"; done
    rm -f "$work/truncated/results/6_final.odb"
    head -c 1000000 "$partition_results/6_final.odb" > "$work/truncated/results/6_final.odb"
    expect truncated FAIL "SLVT share, logic cells" partition routed vt PARTITION_RESULTS "$work/truncated/results"

    mkdir -p "$work/missing/results"
    expect missing FAIL "Signal wire layers" partition routed "vt layers" PARTITION_RESULTS "$work/missing/results"
fi

if [[ " $levels " == *" top "* ]]; then
    # The first reserved band is the middle third of the first of eight periods, 1/24 to 2/24 of the width.
    if damaged m7_band "$top_placed" 3_place.odb m7_wire DAMAGE_X_FRACTION=0.0625; then
        ln -sf 3_place.odb "$work/m7_band/results/6_final.odb"
        expect m7_band FAIL "Top signal wiring on M7 inside the bands" top routed bands TOP_FINAL "$work/m7_band/results"
    else
        echo "FAIL  m7_band: no damaged database ($work/m7_band/damage.log)"; misses=$((misses + 1))
    fi
    if damaged m7_outside "$top_placed" 3_place.odb m7_wire DAMAGE_X_FRACTION=0.02; then
        ln -sf 3_place.odb "$work/m7_outside/results/6_final.odb"
        expect m7_outside PASS "Top signal wiring on M7 inside the bands" top routed bands TOP_FINAL "$work/m7_outside/results"
    else
        echo "FAIL  m7_outside: no damaged database ($work/m7_outside/damage.log)"; misses=$((misses + 1))
    fi

    if damaged m7_strap_band "$top_placed" 3_place.odb m7_strap DAMAGE_X_FRACTION=0.0625; then
        expect m7_strap_band FAIL "Top supply wiring on M7 inside the bands" top placed bands TOP_RESULTS "$work/m7_strap_band/results"
    else
        echo "FAIL  m7_strap_band: no damaged database ($work/m7_strap_band/damage.log)"; misses=$((misses + 1))
    fi

    if damaged channel "$top_placed" 3_place.odb channel; then
        expect channel FAIL "Channel u_partition2 to u_partition3" top placed channels TOP_RESULTS "$work/channel/results"
    else
        echo "FAIL  channel: no damaged database ($work/channel/damage.log)"; misses=$((misses + 1))
    fi

    # Until the top is routed, its clock-tree database with estimated wires stands in.
    if [ -r "$top_final/6_final.odb" ] || [ ! -r "$top_results/4_cts.odb" ]; then
        clock_stage=routed
        clock_source=$top_final
        clock_variable=TOP_FINAL
        clock_database=6_final.odb
        clock_row="Top registers against u_partition0 boundary (SS)"
    else
        clock_stage=cts
        clock_source=$top_results
        clock_variable=TOP_RESULTS
        clock_database=4_cts.odb
        clock_row="Top registers against u_partition0 boundary (SS, CTS estimate)"
    fi
    if damaged partition_clock "$clock_source" $clock_database partition_clock; then
        expect partition_clock FAIL "$clock_row" top $clock_stage clock $clock_variable "$work/partition_clock/results"
    else
        echo "FAIL  partition_clock: no damaged database ($(head -1 "$work/partition_clock/damage.log"))"; misses=$((misses + 1))
    fi

    # The partition measured with its own driving cell on the clock port, which the top replaces with its
    # trunk buffer: the comparison must refuse it rather than read the boundary late
    mkdir -p "$work/clock_driven"
    expect clock_driven FAIL "Top registers against partition boundary (SS)" top $clock_stage clock \
        TARGET_PARTITION_UNDRIVEN 0
fi

if [ $misses -gt 0 ]; then
    echo "targets self-test: FAIL, $misses case(s) did not behave"
    exit 1
fi
echo "targets self-test: PASS"
