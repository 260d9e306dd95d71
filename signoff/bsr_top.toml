# Sign-off of the slice, with its four partitions as hardened blocks
include = "signoff/bsr_top.limits.toml"
design = "designs/bsr_top.json"
patience = 4

[files]
synth = "build/bsr_top/synth/synth.v"
def = "build/bsr_top/final/final.def"
gds = "build/bsr_top/final/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "bsr_partition"
lef = "build/bsr_partition/views_routed/bsr_partition.lef"
gds = "build/bsr_partition/final/final.gds"
lib = { slow = "build/bsr_partition/views_routed/bsr_partition_slow.lib", typical = "build/bsr_partition/views_routed/bsr_partition_typical.lib", fast = "build/bsr_partition/views_routed/bsr_partition_fast.lib" }
report = "build/signoff/bsr_partition/report.json"

[[mode]]
name = "func"
sdc = ["constraints/bsr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bsr_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bsr_top_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement"

# Port budgets in the test modes, and drivers and loads
[[timing.port]]
name = ["rx*", "rst_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

[[timing.port]]
name = ["reg_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["tx_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["air_time*"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.49]

[[timing.port]]
name = ["scan_*"]
input_ns = [0.0, 0.3556]
output_ns = [0.0, 0.3556]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
