# Sign-off of the partition, hardened once and placed four times at the top
include = "signoff/bsr_partition.limits.toml"
design = "build/designs/bsr_partition.json"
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

# The testbench instantiates the whole slice, so the top's SRAMs need models here too
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["rtl/models/fakeram_32x46.sv"]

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

# Clock-domain crossings (Interface, Clocks and resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_grid_banks.u_core_control.core_busy", "u_grid_banks.u_core_control.core_toggle", "u_grid_banks.u_core_control.core_up", "u_grid_banks.u_port_control.port_toggle", "u_grid_banks.u_port_control.port_up", "u_malformed_sync.src_toggle", "u_saturated_sync.src_toggle"]
modes = ["func"]
reason = "bank handshake levels and toggles, and the error event toggles, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_grid_banks.tag_rb", "u_grid_banks.tag_srs", "u_grid_banks.tag_symbol", "u_grid_banks.tag_time"]
to = ["u_grid_banks.u_core_control.bank_tag"]
modes = ["func"]
reason = "a bank's tag is written before its port toggle flips and is held until the core hands the bank back, so the core captures it only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is asserted at once and released through two flops in core_clk, and seen in port_clk through two plain flops"

[[crossing]]
scheme = "reset"
from = ["rst_port_n"]
to = ["u_port_reset.stage1", "u_port_reset.stage2"]
modes = ["func"]
reason = "the port reset is asserted at once and released through two flops in port_clk"

[[crossing]]
scheme = "other"
from = ["rst_port_n"]
to = ["u_ingress.rx_tready"]
modes = ["func"]
reason = "rx_tready is cleared at once by the raw port reset so that no beat is taken in reset; on release its D input stays low for two more port cycles under the synchronized reset, so a release near a clock edge cannot change it"
