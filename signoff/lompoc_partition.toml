include = "signoff/lompoc_partition.limits.toml"
design = "designs/lompoc_partition.json"

[files]
synth = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/1_2_yosys.v"
odb = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/6_final.odb"
gds = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/6_final.gds"

# Port budgets. The core side keeps the block's budgets. The unit_* side is registered at both ends;
# the top keeps about 250 ps of the cycle for its register and the strip wire, the partition 341 ps.
[[timing.port]]
name = "core_store_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/lompoc_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lompoc_partition.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties scan_out low"

# Used only by the rest of the block, which the bench simulates around the partition
[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

# Only execute ops reach the lanes, so the strand bit of every issued op is 0 by the specification
[[allow]]
what = "constant_output"
names = ["core_issue_op[47]"]
reason = "the issue port carries execute ops only, whose strand bit is 0 by the op format"

# Power over the workload's steady window, which the bench run reports
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
