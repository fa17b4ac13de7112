include = "signoff/lompoc_partition.limits.toml"
design = "designs/lompoc_partition.json"

[files]
synth = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/1_2_yosys.v"
odb = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/6_final.odb"
gds = "build/flow/lompoc_partition/results/asap7/lompoc_partition/base/6_final.gds"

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
