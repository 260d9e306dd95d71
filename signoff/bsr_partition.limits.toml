# bsr_partition: one antenna-group partition of hesdin-bsr, four copies at the top
kind = "block"
kit = "asap7"

# Planned 23,000 cells; the ceiling is twice that
cells = 46000

[limits]
# 3% per rail in all, 1% of it inside the partition
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram7_128x64 = 4.0

# Crossings and raw resets are bound to one core period at most
[timing]
max_delay_ns = 0.800

# Functional clocks of the 1.25 GHz speed grade: 1.25 GHz core, 390.625 MHz port; setup uncertainty 3% of the period, hold 10 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.024]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

# Scan shift and capture: 100 MHz from core_clk, every domain muxed onto it
[[timing.clock]]
name = "core_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Frozen outline: 89.532 x 98.280 um die, from 54% routed utilization of the partition at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 8800
