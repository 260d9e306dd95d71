# bsr_top: the hesdin-bsr slice, with its four partitions as hardened blocks
kind = "block"
kit = "asap7"

# Planned 16,000 cells of its own; the ceiling is twice that
cells = 32000

[limits]
# 3% per rail in all, 2% of it at the top
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0
macro_mw.fakeram_32x46 = 2.0

# Crossings and raw resets are bound to one core period at most
[timing]
max_delay_ns = 0.800

# Functional clocks of the 1.25 GHz speed grade: 1.25 GHz core, 390.625 MHz ports, 200 MHz register port; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift and capture: 100 MHz from core_clk, every domain muxed onto it
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Fronthaul ingress of each partition, north edge
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 1.15]
output_ns = [0.0, 1.15]

# Egress stream, east edge
[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Air-time count from the timing unit, east edge
[[timing.port]]
name = "air_time*"
modes = ["func"]
input_ns = [0.0, 0.49]

# Request/acknowledge register port, west edge
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Sustained workload: core cycles per resource block
[[goal]]
figure = "bench_rb_cycles"
max = 1536

# Frozen outline: 402.300 x 201.150 um die, a 2:1 rectangle around the row of four partitions with channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 80923
