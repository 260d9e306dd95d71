sram-gating-1
=============

Both levels laid out from commit 0fc7793, in which every SRAM clock pin has
a clock gate in front of it, and timed and powered by the sign-off command
with ``--only`` (partition: placement, electrical, slack, clocks, power; top:
electrical, slack, clocks, power), each into an output folder of its own::

   make bsr_partition-final bsr_partition-views-routed bsr_top-final PNR_THREADS=8
   signoff run signoff/bsr_partition.toml --only slack,clocks,electrical,power,placement --out build/try/part1
   signoff run signoff/bsr_top.toml --only slack,clocks,electrical,power --out build/try/top1

Every check that ran passed. The first layout of the partition placed each
synthesized gate (ICGx1) within 3 um of its SRAM pin, but the tree builder
had no part in it and the gate took about 160 ps at SS into the pin's 25 fF,
so the SRAMs came 70 to 130 ps behind their input registers. The flow now
takes each gate's clock input off the tree before the tree is built, swaps
the gate for ICGx8DC and hangs it from a tap sized for the lead, as it did
with the SRAM pin itself::

   FLOW cts: u_grid_banks.g_bank\[0\].u_regfile.u_macro/rclk arrival 187.3 ps, input registers 223.2 ps at slow
   FLOW cts: u_mac_array.u_codebook.u_macro/clk arrival 185.9 ps, input registers 223.4 ps at slow
   FLOW cts: u_section_queue.g_bank\[0\].u_ram.u_macro/clk arrival 361.0 ps, input registers 400.5 ps at slow

The leads after repair are 36.9 to 40.2 ps in the partition and 38.8 to
41.2 ps at the top, at SS.

.. list-table:: Against release-1
   :header-rows: 1

   * - Figure
     - release-1
     - sram-gating-1
   * - Partition power, sign-off, TT
     - 28.343 mW
     - 18.143 mW
   * - Partition design-set power
     - 16.343 mW
     - 6.143 mW
   * - Partition SRAM clock pins
     - 11.189 mW
     - 1.032 mW
   * - Top design-set power
     - 30.581 mW
     - 12.695 mW
   * - Partition setup / hold, sign-off
     - +39.9 / +0.6 ps
     - +52.7 / +0.7 ps
   * - Top setup / hold, sign-off
     - +30.7 / +2.2 ps
     - +58.6 / +1.7 ps
   * - Cells, partition / top
     - 21,081 / 35,396
     - 20,827 / 34,326
   * - Hold cells, partition / top
     - 342 / 628
     - 311 / 846

The partition's SRAM clocks now run at 155 MHz (each grid bank's read
port), 11 MHz (write ports) and 51 MHz (codebook) on average over the
workload. The top's power was taken with ``--out`` away from the partition's
report, so its ``power_mw`` of 43.695 mW holds no partition power, and the
top's design-set figure is that total less the 31.0 mW of SRAM figures. The
partition figures come from ``scripts/power_breakdown.py`` on its folder.
Not run here: the lock, function, logic, layout decks and the remaining
timing checks, and the project's own checks.
