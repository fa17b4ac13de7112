#!/bin/bash
# The scan shift must fail on a copy of the partition netlist in which the middle flop of chain 1
# takes its SI from the middle flop of chain 2: scan_selftest.sh PARTITION_NETLIST
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
netlist=${1:-}
work=/tmp/sim/scan_selftest
mkdir -p "$work"
[ -s "$netlist" ] || { echo "scan self-test: FAIL (no netlist $netlist)"; exit 1; }

# Chain order of the intact netlist
SCAN_WORK=$work/intact SCAN_TRACE_ONLY=1 "$here/scan_shift.sh" partition "$netlist" > "$work/intact.log" 2>&1 ||
    { echo "scan self-test: FAIL (the intact netlist does not trace, see $work/intact.log)"; exit 1; }

# Reconnect one SI
python3 - "$netlist" "$work/intact/chains.txt" "$work/broken.v" <<'EOF' || { echo "scan self-test: FAIL (the netlist could not be changed)"; exit 1; }
import re
import sys

netlist, listing, broken = sys.argv[1:]
chains = {}
for line in open(listing):
    chain, position, flop = line.split()
    chains.setdefault(int(chain), []).append(flop)
target = chains[1][len(chains[1]) // 2]
source = chains[2][len(chains[2]) // 2]
text = open(netlist).read()

def statement(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = re.compile(r"SDF\w+\s+" + re.escape(name) + r"\s*\(")
    else:
        pattern = re.compile(r"SDF\w+\s+" + re.escape("\\" + name) + r"\s")
    start = pattern.search(text).start()
    return start, text.index(";", start)

start, end = statement(source)
qn = re.search(r"\.QN\(([^)]*)\)", text[start:end]).group(1)
start, end = statement(target)
old = text[start:end]
new = re.sub(r"\.SI\([^)]*\)", f".SI({qn})", old)
assert new != old
open(broken, "w").write(text[:start] + new + text[end:])
print(f"{target}: SI now from {source} (net {qn.strip()})")
EOF

SCAN_WORK=$work/run "$here/scan_shift.sh" partition "$work/broken.v" > "$work/selftest.log" 2>&1
status=$?
grep -E "^(chain [0-9]|  |scan flops|SCAN)" "$work/selftest.log"
missed=0
grep -q "^chain 1: scan_out\[1\] is reached from scan_in\[2\]" "$work/selftest.log" || { echo "missed: the trace of chain 1"; missed=1; }
grep -qE "^SCAN TRACE FAIL: [1-9][0-9]* scan flops on no chain, [1-9][0-9]* on more than one" "$work/selftest.log" ||
    { echo "missed: the flop count"; missed=1; }
grep -qE "^chain 1: length [0-9]+, +[a-z]+, [0-9]+ bits compared, [1-9][0-9]* mismatches" "$work/selftest.log" ||
    { echo "missed: the shift of chain 1"; missed=1; }
for chain in 0 2 3; do
    grep -qE "^chain $chain: .* 0 mismatches" "$work/selftest.log" || { echo "missed: chain $chain should still shift"; missed=1; }
done
if [ $status -eq 0 ] || [ $missed -ne 0 ]; then
    echo "scan self-test: FAIL (log in $work/selftest.log)"
    exit 1
fi
echo "scan self-test: PASS (the broken chain failed as it should)"
