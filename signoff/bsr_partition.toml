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
