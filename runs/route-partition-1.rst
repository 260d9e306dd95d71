route-partition-1
=================

The partition from detailed placement through the clock tree, routing, fill
and GDS, on commit 4c4f331 with the new stage scripts not yet committed. The
command was::

   make bsr_partition-final

It rebuilt the partition from its floorplan, because the level settings
changed, and took 4 minutes on 4 threads. The clock tree and its repair took
82 s, global routing 56 s, detailed routing 35 s and the finish 30 s. The
sign-off run named below took 6 minutes.

Flow
----

The stages time the functional mode at SS and FF and the shift and capture
modes at both corners in one session, so that repair sees every mode. The
SRAM views are typical only, so every path through them is an estimate.

The tree was built on clock wires estimated on M5 with BUFx12f to BUFx4f
cells and a skew bound of 40 ps. The five SRAM clock pins were taken off the
tree before it was built and hung afterwards on the tree net whose arrival
came nearest to 40 ps ahead of their input registers. The constraints were
read again with the tree built before repair. Hold repair used a 10 ps margin
with the HB cells freed.

Each stage stops on global-route overflow, on router violations or a missing
violation count, and on hold cells over 8% of the standard-cell area. The
hold limit was seen to fail with a trial limit of 1% (``FLOW-ERROR
route_global: hold cells take 4.99% of the cell area, limit 1.0%``). The
other two stops were not seen to fail.

Results
-------

Figures at SS and FF come from the flow's own estimates (placement, global
routes) and, after detailed routing, from its extraction. Insertion is the
mean clock arrival at the registers, midway between early and late, and the
spread is the range of those arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree built, before repair
     - After tree repair
     - Global route
     - Detailed route and fill
   * - Setup WNS, func SS
     - -15.8 ps
     - +28.5 ps
     - +22.8 ps
     - +28.1 ps
   * - Hold WNS, SS / FF (every mode)
     - -91.8 / -46.1 ps
     - +16.6 / +9.3 ps
     - +30.2 / +10.7 ps
     - +26.8 / +8.7 ps
   * - TNS
     - -62.5 ps
     - 0
     - 0
     - 0
   * - core_clk insertion, SS / FF
     - 214.8 / 118.7 ps
     - 214.8 / 118.7 ps
     - 210.3 / 117.0 ps
     - 197.9 / 110.8 ps
   * - core_clk spread, SS / FF
     - 51.6 / 34.5 ps
     - 51.7 / 34.5 ps
     - 54.1 / 26.7 ps
     - 50.3 / 23.6 ps
   * - port_clk insertion, SS / FF
     - 177.8 / 95.2 ps
     - 177.7 / 95.1 ps
     - 179.2 / 96.0 ps
     - 173.0 / 93.0 ps
   * - port_clk spread, SS / FF
     - 55.8 / 26.1 ps
     - 55.6 / 26.1 ps
     - 55.4 / 26.5 ps
     - 55.0 / 25.8 ps
   * - Hold cells and their area
     - 0
     - 1,801, 114.4 um2 (3.2%)
     - 2,915, 180.6 um2 (5.0%)
     - 2,915, 180.6 um2 (5.0%)
   * - Cells, area without fill
     - 20,220, 3,438.9 um2
     - 21,956, 3,549.4 um2
     - 23,070, 3,615.5 um2
     - 23,070, 3,615.5 um2
   * - Utilization without fill
     - 50.8%
     - 52.1%
     - 52.9%
     - 52.9%
   * - Overflow, router violations
     -
     -
     - 0
     - 0 (router's own check)

The tree has 4,656 core_clk and 482 port_clk registers in the functional
mode. Both spreads stay inside the 80 ps skew budget. The builder reported::

   [INFO CTS-0901]  Latency 216.2 - 221.6 ps, skew 5.4 ps, largest slew at a register 37.5 ps, wire 7283 um
   [WARNING CTS-0927] core_clk reaches a clock gate or divider 163.3 ps before its last register.

The clock skew report of the timer gives 503 ps for core_clk and 187 ps for
port_clk, because it counts the clock gates and the SRAM pins as well as the
registers, and the test modes, in which core_clk also clocks the port
domain.

Sign-off
--------

``signoff run signoff/bsr_partition.toml --only slack,electrical,routing,placement,macros,grid -j 4``
on the final DEF gave::

   PASS  placement    4 of 4 items passed, 15 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  routing      6 of 6 items passed, 209 s
   PASS  macros       11 of 11 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 326 s
   PASS  slack        69 of 69 items passed, 327 s
   figures: ... cell_area_um2=3579.7 wire_length_um=1.0362e+05 period_ns=0.8889 setup_slack_ns=0.034356 hold_slack_ns=0.008214
   SIGNOFF PARTIAL bsr_partition (not signed off): 6 passed

Sign-off's own extraction gives +34.4 ps of setup slack and +8.2 ps of hold
slack over every mode and corner, TT included. The other checks were not
run.

Cause and fix
-------------

The first routed layout passed placement, grid, routing and macros, and
failed slack in the shift and capture modes only. The raw resets there are
inputs in step with core_clk, so their removal checks at the reset
synchronizers (-85 ps at SS) and one hold check (-7 ps) were never seen by a
flow that timed the functional mode alone, in which resets have no hold
check. Reading the test modes as scenes of their own closed them.

Electrical failed on six inputs without a buffer and on slew. The ports now
get buffers before the tree is repaired. The slew misses were first on hold
chains on the write data shared by the two regfiles, which the flow timed at
90 ps and sign-off at 418 ps. They were gone once slew was repaired after
hold repair and hold repaired once more, in the run with the test modes. The
misses that remained were at the root of the scan enable tree, which repair
had shrunk to an HB1xp67 because scan enable is constant in every mode
(430 ps at its eight loads). Its buffers are now kept as placement sized
them.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - First layout
     - Port buffers, slew repair after hold
     - Test modes in repair
     - Scan enable tree kept
   * - slack
     - fail, 12 items
     - fail, 12 items
     - pass, setup +41.5 ps, hold +9.5 ps
     - pass, setup +34.4 ps, hold +8.2 ps
   * - electrical
     - fail, 62 slew pins, 6 ports
     - fail, 46 slew pins
     - fail, 9 slew pins
     - pass

Open
----

- The insertion delays are short of the budgets. core_clk takes about 200 ps
  at SS and 111 ps at FF from the partition pin, against about 365 ps, and
  port_clk about 173 ps against 350 ps. Typical was not measured by the flow
  (sign-off's clocks check was not run). Either the top's trunk takes the
  difference, or the partition's root is padded, and the budget split has to
  say which.
- The SRAM clock pins do not reach their 40 ps lead. After repair the regfile
  write clocks arrive 13 to 17 ps after their input registers, the codebook
  clock 33 ps after, and the regfile read clocks 8 to 12 ps ahead. The tree
  nets near the pins are 40 to 60 ps apart, and a pin on an upper net loads
  it enough to delay its registers. A second pass that timed each candidate
  with the pin on it did not converge and was dropped. The input registers
  were first timed with the SRAM pin on the root net, whose long wire
  delayed them by over 100 ps, and are now timed with the pin off. The hold
  cells that pad the SRAM inputs are counted in the 5.0%.
- The partition's abstract and timing views are still written from the
  placed database with ideal clocks, so the top does not yet see the tree's
  latency. They should be written from the routed database.
- The fast SIMPLE RVT Liberty lacks a few arc groups that the slow one has
  (STA-1122, XNOR2 and XOR2). The flow passes these messages by, so those
  arcs may be untimed at FF in the flow. Sign-off reads its own libraries.
- The GDS leaves fakeregfile_128x64 and fakeram7_128x64 empty, because the
  platform has no layout for them, and has its pins on datatype 251 by the
  platform's layer map. KLayout's DRC and LVS were not run.
- Utilization is 52.9% routed without fill, against 54%. The layout check
  run by hand on the routed database (``STAGE=route_detail``) passed 34
  items and failed only the utilization band, which is meant for the placed
  layout (48.2% to 51.9%).
- Not run: the clocks, sdc, antenna, power, ir, drc, lvs and equivalence
  checks of sign-off, and no equivalence check of the routed netlist.
- ``clean-layout`` does not yet remove the new stage databases.
