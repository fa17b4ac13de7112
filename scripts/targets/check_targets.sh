#!/bin/bash
# Targets that sign-off does not measure: scripts/targets/check_targets.sh partition|top [routed|placed|cts]

set -uo pipefail
level=${1:-}
stage=${2:-routed}
case $level in partition|top) ;; *) echo "usage: $0 partition|top [routed|placed]"; exit 2 ;; esac
case $stage in routed|placed|cts) ;; *) echo "usage: $0 partition|top [routed|placed|cts]"; exit 2 ;; esac

repo=$(cd "$(dirname "$0")/../.." && pwd)
scripts=$repo/scripts/targets

# Result folders, output folder and checks (vt utilization layers bands channels pins clock), which the
# environment can override. The placed stage runs only what applies before routing. The cts stage runs
# only the clock checks, on the clock-tree database with wires estimated from the placement.
top_results=$(realpath -ms "${TOP_RESULTS:-$repo/build/flowtop/results/asap7/lompoc_dae/base}")
# The top's routed design is the timing ECO's variant (flow/top/Makefile, eco)
top_final=$(realpath -ms "${TOP_FINAL:-$repo/build/flowtop/results/asap7/lompoc_dae/eco}")
out=$(realpath -ms "${TARGETS_OUT:-$repo/build/targets}")
checks=${TARGET_CHECKS:-vt utilization layers bands channels pins clock}
name=$level
[ "$stage" != routed ] && name=${level}_$stage
[ "$stage" = cts ] && checks=clock
logs=$out/$name
rm -rf "$logs"
mkdir -p "$logs"
export TMPDIR=${TMPDIR:-/tmp}

# A variable of the flow, as ORFS sets it from a design's config.mk
setting() {
    local variable=$1 design_config=$2
    make --no-print-directory -C "$FLOW_HOME" -f Makefile DESIGN_CONFIG="$design_config" FLOW_DIR="$repo/flow" \
        REPO_DIR="$repo" WORK_HOME="$TMPDIR/targets_orfs.$$" "print-$variable" 2>/dev/null |
        sed -n "s/^$variable: //p"
}

# The partition's clock tree is read from the database whose views the top was built with.
partition_results=${PARTITION_RESULTS:-}
if [ -z "$partition_results" ] && [ "$level" = top ]; then
    partition_results=$(setting PARTITION_VIEWS "$repo/flow/top/config.mk")
fi
partition_results=$(realpath -ms "${partition_results:-$repo/build/flow/lompoc_partition/results/asap7/lompoc_partition/base}")

# Limits of the specification
slvt_limit=35
utilization_low=53
utilization_high=55
channel_limit=12
latency_match=30

if [ "$level" = partition ]; then
    results=$partition_results
    config=$repo/flow/lompoc_partition/config.mk
    sdc=$repo/constraints/lompoc_partition.sdc
    signal_top=6
    supply_top=6
else
    results=$top_results
    config=$repo/flow/top/config.mk
    sdc=$repo/constraints/lompoc_dae.sdc
    signal_top=7
    supply_top=9
fi
final=$results
[ "$level" = top ] && final=$top_final
placed_odb=$results/3_place.odb
routed_odb=$final/6_final.odb
routed_spef=$final/6_final.spef
layout_odb=$routed_odb
[ "$stage" = placed ] && layout_odb=$placed_odb

wanted() { [[ " $checks " == *" $1 "* ]]; }
short() { echo "${1#$repo/}"; }

# Jobs, two at a time
start() {
    local job=$1 limit=$2
    shift 2
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do wait -n; done
    ( timeout "$limit" "$@" > "$logs/$job.log" 2>&1; echo $? > "$logs/$job.rc" ) &
}

# Inputs and job results
missing() {
    local file
    for file in "$@"; do
        if [ ! -r "$file" ]; then echo "missing $(short "$file")"; return 0; fi
    done
    return 1
}

# Why a job gave no figures, or nothing when it ran to its end
trouble() {
    local job=$1 marker=$2
    if [ -f "$logs/$job.why" ]; then cat "$logs/$job.why"; return; fi
    if [ ! -f "$logs/$job.rc" ]; then echo "not run"; return; fi
    local rc
    rc=$(cat "$logs/$job.rc")
    if [ "$rc" = 124 ]; then echo "timed out (log $(short "$logs/$job.log"))"; return; fi
    if ! grep -Eq "$marker" "$logs/$job.log"; then
        echo "ended without its report, status $rc (log $(short "$logs/$job.log"))"
    elif [ "$marker" = "^figure done" ] && [ "$rc" != 0 ]; then
        echo "ended with status $rc (log $(short "$logs/$job.log"))"
    fi
}

figure() { sed -n "s/^figure $2 //p" "$logs/$1.log" 2>/dev/null | head -1; }
floorplan_line() { sed -n "s/^\\(pass\\|FAIL\\)  *$2  *\\(.*\\)/\\1|\\2/p" "$logs/$1.log" 2>/dev/null; }

# Tool runs
openroad_job() {
    local job=$1 limit=$2 script=$3
    shift 3
    start "$job" "$limit" env "$@" openroad -exit -no_init -no_splash -threads 1 "$script"
}

floorplan_job() {
    local job=$1 odb=$2
    if why=$(missing "$odb" "$config"); then echo "$why" > "$logs/$job.why"; return; fi
    openroad_job "$job" 1800 "$repo/scripts/check_floorplan.tcl" CHECK_LEVEL="$level" CHECK_ODB="$odb" CHECK_CONFIG="$config"
}

clock_job() {
    local job=$1 design=$2 corner=$3 odb=$4 spef=$5 design_sdc=$6 design_config=$7 limit=$8 undriven=${9:-0}
    local libs
    libs=$(setting "${corner}_LIB_FILES" "$design_config")
    if [ -z "$libs" ]; then echo "no $corner Liberty list from $(short "$design_config")" > "$logs/$job.why"; return; fi
    local inputs=("$odb" "$design_sdc" $libs)
    [ "$spef" != estimate ] && inputs+=("$spef")
    if why=$(missing "${inputs[@]}"); then echo "$why" > "$logs/$job.why"; return; fi
    openroad_job "$job" "$limit" "$scripts/clock.tcl" TARGET_LEVEL="$design" TARGET_ODB="$odb" TARGET_SPEF="$spef" \
        TARGET_SDC="$design_sdc" TARGET_LIBS="$libs" TARGET_UNDRIVEN_CLOCK="$undriven"
}

# Start the jobs
if wanted vt || wanted layers || wanted bands; then
    if why=$(missing "$layout_odb" "$config"); then
        echo "$why" > "$logs/layout.why"
    else
        openroad_job layout 3600 "$scripts/layout.tcl" TARGET_LEVEL="$level" TARGET_ODB="$layout_odb" TARGET_CONFIG="$config"
    fi
fi
if wanted utilization || wanted channels || wanted bands || wanted pins; then
    floorplan_job floorplan_placed "$placed_odb"
fi
if [ "$stage" = routed ] && { wanted utilization || wanted pins || wanted bands; }; then
    floorplan_job floorplan_routed "$routed_odb"
fi
if [ "$stage" != placed ] && wanted clock; then
    clock_odb=$routed_odb
    clock_spef=$routed_spef
    if [ "$stage" = cts ]; then
        clock_odb=$results/4_cts.odb
        clock_spef=estimate
    fi
    partition_config=$repo/flow/lompoc_partition/config.mk
    partition_sdc=$repo/constraints/lompoc_partition.sdc
    for corner in SLOW FAST; do
        if [ "$level" = top ]; then
            # The partition as the top drives it: no driving cell on its clock port, since the top's
            # pin arrival already holds the trunk buffer that drives it (with the partition's own BUFx2
            # counted as well, T14 read about 28 ps too early against the boundary)
            clock_job "clock_partition_$corner" partition "$corner" "$partition_results/6_final.odb" \
                "$partition_results/6_final.spef" "$partition_sdc" "$partition_config" 1800 \
                "${TARGET_PARTITION_UNDRIVEN:-1}"
            clock_job "clock_top_$corner" top "$corner" "$clock_odb" "$clock_spef" "$sdc" "$config" 3600
        else
            clock_job "clock_partition_$corner" partition "$corner" "$clock_odb" "$clock_spef" "$sdc" "$config" 1800
        fi
    done
fi
wait

# Table
rows=()
failures=0
row() {
    local target=$1 value=$2 limit=$3 result=$4
    rows+=("$target"$'\t'"$value"$'\t'"$limit"$'\t'"$result")
    [ "$result" = FAIL ] && failures=$((failures + 1))
    return 0
}
judge() { if [ "$1" = 1 ]; then echo PASS; else echo FAIL; fi; }
calc() { awk "BEGIN { print ($1) }"; }

# Threshold voltages
if wanted vt; then
    netlist="final netlist"
    [ "$stage" = placed ] && netlist="placed netlist"
    problem=$(trouble layout "^figure done")
    for kind in logic all; do
        if [ "$kind" = logic ]; then what="logic cells (taps, fill, decap left out)"; else what="all standard cells"; fi
        read -r slvt cells <<< "$(figure layout "slvt_$kind")"
        read -r unknown names <<< "$(figure layout unknown_vt)"
        if [ -n "$problem" ] || [ -z "${cells:-}" ] || [ "${cells:-0}" = 0 ]; then
            row "SLVT share, $what, $netlist" "not measured: ${problem:-no cells counted}" "at most $slvt_limit%" FAIL
            continue
        fi
        share=$(calc "100 * $slvt / $cells")
        ok=$(calc "$share <= $slvt_limit && $unknown == 0")
        text=$(printf '%.2f%% (%d of %d)' "$share" "$slvt" "$cells")
        [ "$unknown" != 0 ] && text="$text, $unknown of unknown threshold voltage"
        row "SLVT share, $what, $netlist" "$text" "at most $slvt_limit%" "$(judge "$ok")"
    done
fi

# Utilization of the partition
if wanted utilization && [ "$level" = partition ]; then
    problem=$(trouble floorplan_placed "^FLOORPLAN (PASS|FAIL)")
    line=$(floorplan_line floorplan_placed utilization)
    value=$(sed -n 's/.*|\([0-9.]*\)% of the core.*/\1/p' <<< "$line")
    if [ -n "$problem" ] || [ -z "$value" ]; then
        row "Utilization, placed (3_place)" "not measured: ${problem:-no utilization line}" "$utilization_low to $utilization_high%" FAIL
    else
        ok=$(calc "$value >= $utilization_low && $value <= $utilization_high")
        row "Utilization, placed (3_place)" "$value% of the core" "$utilization_low to $utilization_high%" "$(judge "$ok")"
    fi
    if [ "$stage" = routed ]; then
        problem=$(trouble floorplan_routed "^FLOORPLAN (PASS|FAIL)")
        line=$(floorplan_line floorplan_routed utilization)
        value=$(sed -n 's/.*|\([0-9.]*\)% of the core.*/\1/p' <<< "$line")
        if [ -n "$problem" ] || [ -z "$value" ]; then
            row "Utilization, routed (6_final), fill and decap left out" "not measured: ${problem:-no utilization line}" "reported" FAIL
        else
            row "Utilization, routed (6_final), fill and decap left out" "$value% of the core" "reported" "-"
        fi
    fi
fi

# Wire layers
layer_row() {
    local kind=$1 top=$2 label=$3
    local problem fields count highest lowest text
    problem=$(trouble layout "^figure done")
    fields=$(figure layout "${kind}_layers")
    if [ -n "$problem" ] || [ -z "$fields" ]; then
        row "$label" "not measured: ${problem:-no layer figures}" "M1 to M$top" FAIL
        return
    fi
    read -r count _ <<< "$fields"
    if [ "$count" = 0 ]; then
        row "$label" "no wires in the database" "M1 to M$top" FAIL
        return
    fi
    lowest=$(awk '{ print $2 }' <<< "$fields")
    highest=$(awk '{ print $(NF - 1) }' <<< "$fields")
    text="$lowest to $highest ($(awk '{ for (i = 2; i < NF; i += 2) printf "%s%s %.0f", (i > 2 ? ", " : ""), $i, $(i + 1) }' <<< "$fields") um)"
    if [[ ! $highest =~ ^M[0-9]+$ ]]; then
        row "$label" "$text" "M1 to M$top" FAIL
        return
    fi
    row "$label" "$text" "M1 to M$top" "$(judge "$(calc "${highest#M} <= $top")")"
}
if wanted layers; then
    if [ "$stage" = routed ]; then
        layer_row signal "$signal_top" "Signal wire layers"
    fi
    layer_row supply "$supply_top" "Supply wire layers"
fi

# Reserved M7 bands of the top
if wanted bands && [ "$level" = top ]; then
    problem=$(trouble layout "^figure done")
    read -r bands share tracks_in tracks <<< "$(figure layout m7_bands)"
    read -r die_width geometry_width <<< "$(figure layout geometry_die)"
    if [ -n "$problem" ] || [ -z "${share:-}" ] || [ -z "${geometry_width:-}" ]; then
        row "M7 bands reserved for the cluster" "not measured: ${problem:-no band figures}" "a third of the width" FAIL
    else
        ok=$(calc "$share >= 100 / 3 - 0.005 && ($die_width - $geometry_width) ^ 2 < 0.0001")
        text="$bands bands, $share% of the width, $tracks_in of $tracks M7 tracks"
        [ "$(calc "($die_width - $geometry_width) ^ 2 < 0.0001")" = 1 ] || text="$text; die $die_width um against the geometry's $geometry_width"
        row "M7 bands reserved for the cluster" "$text" "a third of the width" "$(judge "$ok")"
    fi
    blockage_job=floorplan_placed
    [ "$stage" = routed ] && blockage_job=floorplan_routed
    problem=$(trouble $blockage_job "^FLOORPLAN (PASS|FAIL)")
    line=$(floorplan_line $blockage_job m7_bands)
    if [ -n "$problem" ] || [ -z "$line" ]; then
        row "M7 routing blockages over the bands" "not measured: ${problem:-no m7_bands line}" "a third of the width" FAIL
    else
        row "M7 routing blockages over the bands" "${line#*|}" "a third of the width" "$(judge "$([ "${line%%|*}" = pass ] && echo 1)")"
    fi
    kinds="supply"
    [ "$stage" = routed ] && kinds="signal supply"
    for kind in $kinds; do
        read -r inside outside vias <<< "$(figure layout "m7_$kind")"
        if [ -n "$problem" ] || [ -z "${vias:-}" ]; then
            row "Top $kind wiring on M7 inside the bands" "not measured: ${problem:-no M7 figures}" "none" FAIL
            continue
        fi
        ok=$(calc "$inside == 0 && $vias == 0")
        row "Top $kind wiring on M7 inside the bands" "$inside um inside ($vias vias), $outside um outside" "none" "$(judge "$ok")"
    done
fi

# Channels between the partitions
if wanted channels && [ "$level" = top ]; then
    problem=$(trouble floorplan_placed "^FLOORPLAN (PASS|FAIL)")
    lines=$(floorplan_line floorplan_placed channel)
    if [ -n "$problem" ] || [ "$(grep -c . <<< "$lines")" != 3 ]; then
        row "Channels between partitions (placed)" "not measured: ${problem:-expected three channel lines}" "at most $channel_limit um" FAIL
    else
        while IFS= read -r line; do
            text=${line#*|}
            value=$(sed -n 's/.*: \([0-9.-]*\) um$/\1/p' <<< "$text")
            if [ -z "$value" ]; then
                row "Channel (placed)" "unparsed: $text" "at most $channel_limit um" FAIL
                continue
            fi
            row "Channel ${text%%:*} (placed)" "$value um" "at most $channel_limit um" "$(judge "$(calc "$value > 0 && $value <= $channel_limit")")"
        done <<< "$lines"
    fi
fi

# Pin sides and order, on the routed database
if wanted pins; then
    pin_job=floorplan_routed
    pin_stage=routed
    if [ "$stage" = placed ]; then pin_job=floorplan_placed; pin_stage=placed; fi
    if [ "$level" = partition ]; then
        items="pin_side_core_ pin_order_core_ pin_side_south clock_pin"
    else
        items="pin_side_core0_ pin_order_core0_ pin_side_core1_ pin_order_core1_ pin_side_core2_ pin_order_core2_"
        items="$items pin_side_core3_ pin_order_core3_ pin_side_south clock_pin l2_port_centred"
    fi
    problem=$(trouble $pin_job "^FLOORPLAN (PASS|FAIL)")
    for item in $items; do
        case $item in
            pin_side_south) limit="all on the south edge" ;;
            pin_side_*) limit="all 487 on the north edge" ;;
            pin_order_*) limit="the core's order" ;;
            clock_pin) limit="middle of the south edge" ;;
            l2_port_centred) limit="centred on the south edge" ;;
        esac
        line=$(floorplan_line $pin_job "$item")
        if [ -n "$problem" ] || [ -z "$line" ]; then
            row "Pins $item ($pin_stage)" "not measured: ${problem:-no $item line}" "$limit" FAIL
        else
            row "Pins $item ($pin_stage)" "${line#*|}" "$limit" "$(judge "$([ "${line%%|*}" = pass ] && echo 1)")"
        fi
    done
fi

# Clock trees, SS and FF, mode func
if wanted clock && [ "$stage" != placed ]; then
    clock_rows() {
        local job=$1 label=$2 corner=$3
        local problem clocks registers unclocked unbuffered low mean high skew text
        problem=$(trouble "$job" "^figure done")
        read -r clocks _ <<< "$(figure "$job" clocks)"
        read -r registers unclocked unbuffered <<< "$(figure "$job" registers)"
        read -r low mean high <<< "$(figure "$job" insertion)"
        skew=$(figure "$job" skew)
        if [ -n "$problem" ] || [ -z "${unbuffered:-}" ]; then
            row "$label clock tree built ($corner)" "not measured: ${problem:-no register figures}" "every register buffered" FAIL
            return
        fi
        text="$registers registers, $unclocked unclocked, $unbuffered without a clock buffer"
        ok=$(calc "${clocks:-0} >= 1 && $registers > 0 && $unclocked == 0 && $unbuffered == 0")
        [ "$unbuffered" != 0 ] && text="$text (first $(figure "$job" unbuffered))"
        row "$label clock tree built ($corner)" "$text" "every register buffered" "$(judge "$ok")"
        if [ -z "${high:-}" ]; then
            row "$label insertion delay ($corner)" "no latencies" "reported" FAIL
            return
        fi
        row "$label insertion delay ($corner)" "min $low, mean $mean, max $high ps" "reported" "-"
        row "$label global skew ($corner)" "$skew ps" "reported" "-"
    }
    for corner in SLOW FAST; do
        label=SS
        [ $corner = FAST ] && label=FF
        [ "$stage" = cts ] && label="$label, CTS estimate"
        if [ "$level" = partition ]; then
            clock_rows "clock_partition_$corner" "Partition" "$label"
            continue
        fi
        clock_rows "clock_top_$corner" "Top" "$label"
        clock_rows "clock_partition_$corner" "Partition (own run, clock port undriven)" "$label"

        # The top's registers against the partitions' boundary registers
        problem=$(trouble "clock_top_$corner" "^figure done")
        [ -z "$problem" ] && problem=$(trouble "clock_partition_$corner" "^figure done")
        [ -z "$problem" ] && ! grep -q "^figure undriven_clock" "$logs/clock_partition_$corner.log" 2>/dev/null &&
            problem="the partition was measured with its clock port driven"
        read -r _ top_mean _ <<< "$(figure "clock_top_$corner" insertion)"
        read -r _ partition_mean _ <<< "$(figure "clock_partition_$corner" insertion)"
        pins=$(sed -n 's/^figure partition_pin //p' "$logs/clock_top_$corner.log" 2>/dev/null)
        if [ -n "$problem" ] || [ -z "${top_mean:-}" ] || [ -z "${partition_mean:-}" ] || [ "$(grep -c . <<< "$pins")" != 4 ]; then
            row "Top registers against partition boundary ($label)" "not measured: ${problem:-missing latencies or partition pins}" "within $latency_match ps" FAIL
            continue
        fi
        while read -r inst arrival; do
            if [ "$arrival" = unclocked ]; then
                row "Top registers against $inst boundary ($label)" "$inst/clk unclocked" "within $latency_match ps" FAIL
                continue
            fi
            boundary=$(calc "$arrival + $partition_mean")
            difference=$(calc "$top_mean - $boundary")
            text=$(printf 'top %.1f, boundary %.1f (pin %.1f + own %.1f), %+.1f ps' "$top_mean" "$boundary" "$arrival" "$partition_mean" "$difference")
            row "Top registers against $inst boundary ($label)" "$text" "within $latency_match ps" "$(judge "$(calc "$difference <= $latency_match && $difference >= -$latency_match")")"
        done <<< "$pins"
    done
fi

# Report
{
    echo "Targets of $level ($stage): $(short "$results")"
    [ "$level" = top ] && [ "$stage" != placed ] && wanted clock && echo "Partition database for the clock trees: $(short "$partition_results")"
    echo
    printf '%s\n' $'target\tfigure\tlimit\tresult' "${rows[@]}" | column -t -s $'\t' -o '   '

    echo
    if [ "$failures" -gt 0 ]; then
        echo "TARGETS FAIL: $failures of ${#rows[@]} rows"
    elif [ "${#rows[@]}" -eq 0 ]; then
        echo "TARGETS FAIL: no check ran"
        failures=1
    else
        echo "TARGETS PASS"
    fi
} > "$out/$name.txt"
cat "$out/$name.txt"
[ "$failures" -eq 0 ]
