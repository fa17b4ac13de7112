#!/bin/bash
# Each read-back check run once on a damaged copy of the views, where it must fail
# Usage: selftest.sh VIEWS_DIR WORK_DIR CHECK_DIR (CHECK_DIR holds the flat run of the real views)
set -uo pipefail

views=${1:?usage: selftest.sh VIEWS_DIR WORK_DIR CHECK_DIR}
work=${2:?usage: selftest.sh VIEWS_DIR WORK_DIR CHECK_DIR}
checks=${3:?usage: selftest.sh VIEWS_DIR WORK_DIR CHECK_DIR}
scripts=$(cd "$(dirname "$0")" && pwd)
make_checks=(make --no-print-directory -f "$scripts/Makefile")
rm -rf "$work"
mkdir -p "$work"
failed=()

# A copy of the views as links, with one file to be damaged in its place
copy_views() {
    local case_dir=$work/$1
    for level in lompoc_dae lompoc_partition; do
        mkdir -p "$case_dir/$level"
        # The checks' own reports are left out, so that a damaged case does not write through a link
        for file in "$views/$level"/*; do
            [ "$(basename "$file")" = port_timing.rpt ] || ln -s "$file" "$case_dir/$level/"
        done
    done
    mkdir -p "$case_dir/check"
    echo "$case_dir"
}

damage() {
    local file=$1
    local copy
    copy=$(mktemp "$file.XXXX")
    cp "$(readlink -f "$file")" "$copy"
    rm "$file"
    mv "$copy" "$file"
}

# Runs one check target on a damaged copy: it must fail, and its output must name the damage.
expect_failure() {
    local name=$1 case_dir=$2 expected=$3
    shift 3
    if "${make_checks[@]}" VIEWS="$case_dir" CHECK="$case_dir/check" "$@" >"$case_dir/check.log" 2>&1; then
        failed+=("$name: the check passed on the damaged view")
        echo "selftest $name: FAIL (passed)"
    elif ! grep -q -- "$expected" "$case_dir/check.log"; then
        failed+=("$name: the check failed without naming the damage ($expected), see $case_dir/check.log")
        echo "selftest $name: FAIL (no '$expected')"
    else
        echo "selftest $name: caught ($(grep -m1 -- "$expected" "$case_dir/check.log"))"
    fi
}

# GDS without the partition
dir=$(copy_views gds)
damage "$dir/lompoc_dae/lompoc_dae.gds"
python3 - "$dir/lompoc_dae/lompoc_dae.gds" <<'PY'
import sys
path = sys.argv[1]
data = open(path, "rb").read()
open(path, "wb").write(data.replace(b"lompoc_partition", b"lompoc_partitioX"))
PY
expect_failure gds "$dir" "FAIL: lompoc_dae places 0 lompoc_partition" check-gds

# LEF with a pin removed, read by the LEF check and by the link into the stub
dir=$(copy_views lef_pin)
damage "$dir/lompoc_dae/lompoc_dae.lef"
python3 - "$dir/lompoc_dae/lompoc_dae.lef" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^  PIN l2_resp_valid\n.*?^  END l2_resp_valid\n", "", text, count=1, flags=re.M | re.S)
assert count == 1
open(path, "w").write(text)
PY
expect_failure lef_pin_lef "$dir" "netlist only \['l2_resp_valid'\]" check-lef
expect_failure lef_pin_link "$dir" "stub ports reach no pin of the view" check-link

# LEF with an M7 band closed
dir=$(copy_views lef_band)
damage "$dir/lompoc_dae/lompoc_dae.lef"
python3 - "$dir/lompoc_dae/lompoc_dae.lef" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
rects = re.search(r"(    LAYER M7 ;\n)((?:\s*RECT [^\n]*\n)+)", text)
first, second = re.findall(r"RECT\s+([-0-9. ]+?)\s*;", rects.group(2))[:2]
joined = first.split()[:2] + second.split()[2:]
text = text.replace(rects.group(2), "     RECT  " + " ".join(joined) + " ;\n" +
                    "".join(rects.group(2).splitlines(True)[2:]), 1)
open(path, "w").write(text)
PY
expect_failure lef_band "$dir" "7 openings in the M7 blockage, 8 bands" check-lef

# SPEF with a net removed
dir=$(copy_views spef)
damage "$dir/lompoc_partition/lompoc_partition_SS.spef"
python3 - "$dir/lompoc_partition/lompoc_partition_SS.spef" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
text, count = re.subn(r"^\*D_NET .*?^\*END\n", "", text, count=1, flags=re.M | re.S)
assert count == 1
open(path, "w").write(text)
PY
expect_failure spef "$dir" "readback: FAIL unannotated nets" check-readback CORNERS=SS

# SDC naming a port that the block does not have
dir=$(copy_views sdc)
damage "$dir/lompoc_dae/lompoc_dae_func_SS.sdc"
sed -i '0,/get_ports {l2_resp_valid}/s//get_ports {l2_resp_valyd}/' "$dir/lompoc_dae/lompoc_dae_func_SS.sdc"
expect_failure sdc "$dir" "warnings or errors in .*sdc_lompoc_dae_func_SS.log" check-readback CORNERS=SS

# Liberty with one setup arc 200 ps short, against the flat run of the real views
dir=$(copy_views liberty)
damage "$dir/lompoc_dae/lompoc_dae_SS.lib"
python3 - "$dir/lompoc_dae/lompoc_dae_SS.lib" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\("l2_resp_valid"\) \{.*?timing_type : setup_rising;(.*?)\n      \}', text, re.S)
arc = pin.group(1)
changed = re.sub(r'values\("(-?[0-9.]+)"\)', lambda found: f'values("{float(found.group(1)) - 200:.5f}")', arc)
text = text[:pin.start(1)] + changed + text[pin.end(1):]
open(path, "w").write(text)
PY
cp "$checks/flat_SS.txt" "$dir/check/"
expect_failure liberty "$dir" "SS setup, L2 inputs (640 ps): 1 of 141 ports beyond .* at l2_resp_valid" check-ports PORT_CORNERS=SS

if [ ${#failed[@]} -gt 0 ]; then
    printf 'FAIL: %s\n' "${failed[@]}"
    exit 1
fi
echo "views-selftest: PASS (every check failed on its damaged view)"
