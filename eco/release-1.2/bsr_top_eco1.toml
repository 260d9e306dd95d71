# Sign-off of the slice after functional ECO 1, on the routed top of release 1.1
# The aligner's stale and ahead events now need the partition to take part.
# The design is the patched RTL with the patched testbench, and the layout the
# ECO'd top, which must keep the released top's ports, pins, outline, clock
# tree and placement.
include = "signoff/bsr_top.limits.toml"
design = "build/eco1/bsr_top_eco1.json"
patience = 4

# Partition views, the routed ones
[vars]
partition_views = "views_routed"

[files]
synth = "build/eco1/synth/synth.v"
def = "build/eco1/bsr_top/final/final.def"
gds = "build/eco1/bsr_top/final/final.gds"

# Frozen against the released top
# Every start cell stays where it was. Sign-off's frozen check counts no
# fill, so the eleven fill cells that the ECO's gates took the place of are
# no change to it, and naming them under except fails as names that match no
# change. The ECO stage lists them in reports/eco1_fill.txt.
[frozen]
start = "build/bsr_top/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO bounds: twelve gates and their hold-fix cells, none removed or moved,
# and only the 28 nets that the gates touch routed again
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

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
lef = "build/bsr_partition/$partition_views/bsr_partition.lef"
gds = "build/bsr_partition/final/final.gds"
lib = { slow = "build/bsr_partition/$partition_views/bsr_partition_slow.lib", typical = "build/bsr_partition/$partition_views/bsr_partition_typical.lib", fast = "build/bsr_partition/$partition_views/bsr_partition_fast.lib" }
report = "build/signoff/bsr_partition/report.json"

# Benches beside the testbench
# They repeat, with more seeds, what the testbench's runs ahead_drops and
# test_mode_high check: an event counter of port 0, and the register port's
# and port resets' clocking in test mode with the idle clocks held high.
# They count outside a release run only.
[[extra_bench]]
top = "ahead_drop_tb"
files = ["tests/registers/ahead_drop_tb.sv"]
plusargs = ["+seed=1"]

[[extra_bench]]
top = "test_reset_tb"
files = ["tests/test_mode/test_reset_tb.sv"]
plusargs = ["+seed=1", "+seed=1 +idle_clocks=high"]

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

# Clock-domain crossings (Interface, Clocks and resets)
# The partitions' own crossings are listed in their sign-off
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_toggle", "u_reg_port.core_up", "u_reg_port.req_toggle", "u_reg_port.cfg_up"]
modes = ["func"]
reason = "register port request and acknowledge toggles and each side's up level, each through two flops of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_wdata", "u_reg_port.held_addr"]
to = ["u_reg_port.access_write", "u_reg_port.access_wdata", "u_reg_port.access_addr"]
modes = ["func"]
reason = "the request is held in cfg_clk from before its toggle flips until the acknowledge returns, so core_clk captures it only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "read data is held in core_clk from before the acknowledge toggle flips until the next request, so cfg_clk captures it only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_reg_port.u_cfg_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted at once and released through two flops in core_clk, and seen in cfg_clk through two plain flops"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg_reset.stage1", "u_cfg_reset.stage2"]
modes = ["func"]
reason = "the register port reset is asserted at once and released through two flops in cfg_clk"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_port*_n"]
to = ["u_part*.rst_core_n", "u_part*.rst_port_n"]
modes = ["func"]
reason = "the raw resets reach each partition's pins unsynchronized, and the partition synchronizes them to each of its clocks, as its own sign-off checks"
