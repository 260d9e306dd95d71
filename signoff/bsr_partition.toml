# Sign-off of the partition, hardened once and placed four times at the top
include = "signoff/bsr_partition.limits.toml"
design = "designs/bsr_partition.json"
patience = 3

[files]
synth = "build/bsr_partition/synth/synth.v"
def = "build/bsr_partition/final/final.def"
gds = "build/bsr_partition/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bsr_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsr_partition_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bsr_partition_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# Port budgets of the partition (Constraints, Partition budgets)
[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.4889]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = ["rx_*", "rst_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.4889]
output_ns = [0.0, 0.4889]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
