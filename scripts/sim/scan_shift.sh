#!/bin/bash
# Scan shift simulation of a routed netlist: scan_shift.sh partition|top NETLIST...
# The top takes its own netlist first and the partition's after it.
set -uo pipefail

level=${1:-}
shift || true
netlists=("$@")
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=${SCAN_WORK:-$repo/build/sim/scan_$level}
cells=${SCAN_CELLS:-$repo/build/sim/cells}
seed=${SCAN_SEED:-1}

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

case $level in
    partition) top=lompoc_partition; defines=() ;;
    top) top=lompoc_dae; defines=(-DSCAN_TOP) ;;
    *) fail "the first argument must be partition or top" ;;
esac
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "no netlist $netlist"
done
mkdir -p "$work" "$cells"
rm -f "$work"/chains.svh "$work"/scan.vvp

# Kit cell models
# The kit's models carry the RVT suffix only, so each file is copied once for every threshold
# the netlists use. Every flop output gets a 20 ps delay, so that a chain link never depends on
# the order in which a zero-delay clock tree delivers one edge to its two flops.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
sources=("$kit"/asap7sc7p5t_*_RVT_*.v)
[ -s "${sources[0]}" ] || fail "no cell models under $kit"
for source in "${sources[@]}"; do
    for threshold in L SL; do
        copy=$cells/$(basename "$source" .v)_$threshold.v
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" -e 's/\bbuf (Q/buf #0.02 (Q/' "$source" > "$copy.$$"
        mv "$copy.$$" "$copy"
    done
done
models=("$cells"/asap7sc7p5t_*.v "$repo"/sim/fakeregfile_128x64.v "$repo"/sim/fakeregfile_32x46.v)

# Chains from the netlist
start=$SECONDS
python3 "$here/scan_chains.py" --top $top --include "$work/chains.svh" --listing "$work/chains.txt" \
    $(printf -- '--model %s ' "${models[@]}") "${netlists[@]}" | tee "$work/trace.log"
trace_status=${PIPESTATUS[0]}
echo "trace: $((SECONDS - start)) s"
[ -s "$work/chains.svh" ] || fail "the chains could not be traced (see $work/trace.log)"
[ -z "${SCAN_TRACE_ONLY:-}" ] || exit $trace_status

# Compile
start=$SECONDS
iverilog -g2012 "${defines[@]}" -I "$work" -s scan_shift_tb -o "$work/scan.vvp" \
    "$here/scan_shift_tb.sv" "${netlists[@]}" "${models[@]}" > "$work/compile.log" 2>&1
compile_status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log"
echo "compile: $((SECONDS - start)) s"
[ $compile_status -eq 0 ] && [ -s "$work/scan.vvp" ] || fail "compile failed (see $work/compile.log)"

# Shift
start=$SECONDS
timeout ${SCAN_TIMEOUT:-7200} vvp -n "$work/scan.vvp" +seed=$seed > "$work/shift.log" 2>&1
run_status=$?
cat "$work/shift.log"
echo "shift: $((SECONDS - start)) s"
[ $run_status -eq 0 ] || fail "the simulation stopped with status $run_status"
grep -q "^scan_shift_tb: PASS" "$work/shift.log" || fail "a chain did not return its pattern"
[ $trace_status -eq 0 ] || fail "the trace found faults in the chains"
echo "SCAN PASS: $level"
