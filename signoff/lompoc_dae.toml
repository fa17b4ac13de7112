include = ["signoff/lompoc_dae.limits.toml", "signoff/lompoc_dae.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flowtop/results/asap7/lompoc_dae/eco/1_2_yosys.v"
odb = "build/flowtop/results/asap7/lompoc_dae/eco/6_final.odb"
gds = "build/flowtop/results/asap7/lompoc_dae/eco/6_final.gds"

# Control and scan ports: the L2 port's budget in func, 30% of the scan period in shift
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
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
sdc = ["constraints/lompoc_dae.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lompoc_dae.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "lompoc_partition"
lef = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/lompoc_partition.lef"
gds = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/6_final.gds"
lib = { slow = "build/flow/lompoc_partition/views/lompoc_partition_slow.lib", fast = "build/flow/lompoc_partition/views/lompoc_partition_fast.lib", typical = "build/flow/lompoc_partition/views/lompoc_partition_typical.lib" }

[[allow]]
what = "constant_output"
names = ["core0_issue_op[47]", "core1_issue_op[47]", "core2_issue_op[47]", "core3_issue_op[47]"]
reason = "the issue port carries execute ops only, whose strand bit is 0 by the op format; the top drives it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement; the RTL ties the top logic's scan_out low"

# Power over the workload's steady window, which the bench run reports
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
