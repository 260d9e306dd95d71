route-top-1
===========

The top, with its four partitions as hardened blocks and its six SRAMs,
from detailed placement towards the clock tree, routing, fill and GDS, on
commit 8d5f4cb with the changes of this run not yet committed. The top read
the partition's views written from its routed layout. The commands were::

   make bsr_partition-views-routed
   make bsr_top-final PARTITION_VIEWS=views_routed

The flow stopped at global routing on overflow, so the build holds no
routed top. A trial copy of the route stages without that stop routed the
top clean, and the sign-off checks below ran on that trial layout. Every run
used 4 threads. The partition's views took 22 s, the top's placement 35 s,
its tree stage 170 s and its global routing 178 s. In the trial, global
routing took 267 s, detailed routing 96 s and the finish 72 s.

Partition views
---------------

``bsr_partition-views-routed`` writes ``views_routed/`` from the routed
partition: the abstract and one timing view a corner, each in its own
session, on the flow's own extraction with the clock tree propagated and
without the outside drivers. The three sessions took 8, 7 and 7 s. The
views carry the partition's clock tree paths, over input edges of 0 to
320 ps, which the placed views give as zero:

.. list-table::
   :header-rows: 1

   * - Clock pin
     - max_clock_tree_path, SS
     - max_clock_tree_path, FF
   * - core_clk
     - 154 to 200 ps
     - 83 to 120 ps
   * - port_clk
     - 192 to 245 ps
     - 101 to 139 ps

The writer notes that it leaves out path exceptions with ``-through`` or
``-to`` (LPN-0006), so a view can be tighter than the partition.
The ``bsr_partition-abstract`` target is unchanged. The top reads
``views_routed/`` only with ``PARTITION_VIEWS=views_routed``.

Flow
----

The top uses the partition's stage scripts with settings of its own: clock
wires estimated on M5, BUFx12f to BUFx4f, a skew bound of 40 ps, the HB
hold cells freed with a 10 ps margin, the shift and capture modes in
repair, and a hold-cell limit of 10% of the standard-cell area. The four
partitions stay on the tree as sinks, and the tree builder balances their
clock tree paths against the top's registers. Only the six SRAM clock pins
are taken off before the tree is built and hung on it afterwards, within
120 um of their pins. The stage reports give the arrival at each
partition's clock pins, which are no register sinks.

Because the partition scripts changed (the macro filter in the tree stage,
the pin arrivals in the report, the partition's GDS in the merge, and one
more tolerated timer message), make rebuilt the partition's stages from
the tree on, the last time with every change in place. Its cts,
route_global, route_detail and final metrics are identical to those of
route-partition-1, and so are its GDS merge and the size of its GDS.

Results
-------

Figures are the flow's own estimates at SS and FF in the functional mode.
Insertion is the mean clock arrival at the top's registers and the spread
is the range of those arrivals. The partition pins are the four core_clk
pins. The top was synthesized again (30,546 cells) and placed again at
0.60 before the tree was built.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree built, before repair
     - After tree repair
     - Global route
   * - Setup WNS, SS / FF
     - +6.5 / +162.5 ps
     - +12.5 / +156.8 ps
     - +22.7 / +162.0 ps
   * - Hold WNS, SS / FF
     - -121.2 / -106.3 ps
     - +22.4 / +10.1 ps
     - +33.4 / +10.6 ps
   * - TNS
     - 0
     - 0
     - 0
   * - core_clk insertion, SS / FF
     - 372.8 / 230.0 ps
     - 372.8 / 230.0 ps
     - 393.6 / 248.4 ps
   * - core_clk spread, SS / FF
     - 57.2 / 66.4 ps
     - 57.2 / 66.3 ps
     - 39.0 / 35.2 ps
   * - core_clk at the partition pins, SS / FF
     - 206.0 / 134.9 ps
     - 206.0 / 134.9 ps
     - 223.4 / 150.0 ps
   * - Spread over the partition pins, SS / FF
     - 0.6 / 4.0 ps
     - 0.6 / 4.0 ps
     - 16.3 / 18.2 ps
   * - port_clk at the partition pins, SS / FF
     - 35.8 / 19.9 ps
     - 37.6 / 21.0 ps
     - 37.5 / 20.9 ps
   * - cfg_clk insertion, SS / FF
     - 144.6 / 81.6 ps
     - 144.6 / 81.6 ps
     - 152.5 / 88.8 ps
   * - cfg_clk spread, SS / FF
     - 1.4 / 1.3 ps
     - 1.4 / 1.2 ps
     - 1.6 / 1.5 ps
   * - Hold cells and their area
     - 0
     - 3,153, 232.7 um2 (3.8%)
     - 6,739, 442.1 um2 (6.3%)
   * - Cells, area without fill
     - 35,996, 6,023.9 um2
     - 37,786, 6,079.0 um2
     - 49,789, 6,997.5 um2
   * - Utilization, macros included
     - 62.5%
     - 62.6%
     - 63.8%
   * - Overflow
     -
     -
     - 2 (stop)

The tree has 8,134 core_clk and 93 cfg_clk registers of the top's own. The
builder reported::

   [INFO CTS-0901]  Latency 209.1 - 383.9 ps, skew 174.9 ps, largest slew at a register 45.1 ps, wire 12030 um
   [INFO CTS-0901]  Latency 36.8 - 36.8 ps, skew 0.0 ps, largest slew at a register 14.5 ps, wire 40 um

The first line is core_clk, whose 209 ps are the partition pins, and the
second is one port clock. Each port clock reaches its partition through a
single BUFx12f (``clkbuf_0_port_clk0`` and so on). cfg_clk has one BUFx12f
from its west pin to the test mux, whose output is the root of its tree.
The views give the core_clk tree path as about 164 ps at SS and 88 ps at
FF for an edge of 20 to 40 ps at the pin, so the partitions' registers come
within about 3 ps (SS) and 7 ps (FF) of the mean of the top's registers,
by the views. Flat timing of the two levels was not run.

Trial route
-----------

The trial ran ``route_global.tcl``, ``route_detail.tcl`` and ``finish.tcl``
from a copy in which only an overflow figure missing from the log stops
global routing, on the tree stage's database of the third attempt below
(placement density 0.50). Its global route is the same as that attempt's.
The router then left no violation::

   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - After tree repair
     - Global route
     - Detailed route
     - Fill
   * - Setup WNS, SS / FF
     - +32.4 / +158.9 ps
     - +13.4 / +155.1 ps
     - +32.9 / +160.8 ps
     - +32.8 / +160.7 ps
   * - Hold WNS, SS / FF (every mode)
     - +21.0 / +9.7 ps
     - +34.1 / +10.1 ps
     - +33.3 / +10.3 ps
     - +33.3 / +10.3 ps
   * - core_clk insertion, SS / FF
     - 375.4 / 229.3 ps
     - 377.3 / 230.3 ps
     - 340.3 / 205.6 ps
     - 340.5 / 205.6 ps
   * - core_clk spread, SS / FF
     - 88.8 / 91.0 ps
     - 63.2 / 59.6 ps
     - 58.3 / 40.4 ps
     - 58.2 / 40.4 ps
   * - core_clk at the partition pins, SS / FF
     - 204.4 / 133.0 ps
     - 202.5 / 131.8 ps
     - 174.3 / 111.4 ps
     - 174.4 / 111.5 ps
   * - Spread over the partition pins, SS / FF
     - 7.2 / 6.3 ps
     - 10.1 / 8.4 ps
     - 7.2 / 5.8 ps
     - 7.2 / 5.8 ps
   * - port_clk at the partition pins, SS / FF
     - 37.6 / 21.0 ps
     - 37.3 / 20.6 ps
     - 33.2 / 18.2 ps
     - 33.2 / 18.2 ps
   * - cfg_clk insertion and spread, SS
     - 139.6, 6.2 ps
     - 141.5, 5.1 ps
     - 127.5, 3.5 ps
     - 127.6, 3.5 ps
   * - Hold cells and their area
     - 3,886, 296.8 um2 (4.8%)
     - 7,732, 520.4 um2 (7.3%)
     - 7,732, 520.4 um2 (7.3%)
     - 7,732, 520.4 um2 (7.3%)
   * - Cells, area without fill
     - 39,165, 6,169.5 um2
     - 51,234, 7,100.8 um2
     - 51,234, 7,100.8 um2
     - 51,234, 7,100.8 um2
   * - Utilization, macros included
     - 62.7%
     - 63.9%
     - 63.9%
     - 63.9%
   * - Overflow, router violations
     -
     - 3
     - 0
     -

TNS is 0 at every stage. The shift and capture modes have the same hold
slack as the functional mode. The GDS holds the partition's own layout in
its four instances and leaves only the five SRAM masters empty.

Sign-off
--------

The sign-off checks ran on the trial layout through a copy of
``signoff/bsr_top.toml`` that names the trial's DEF and GDS and is
otherwise the same, so they read the partition's placed views under
``views/``, whose clock tree paths are zero::

   signoff run bsr_top_trial.toml --only slack,electrical,routing,placement,macros,grid -j 4

gave, in 15 minutes::

   PASS  placement    4 of 4 items passed, 44 s
   PASS  grid         7 of 7 items passed, 124 s
   FAIL  electrical   10 of 19 items passed, 890 s
           fail slew/func/SS: 9 pins over; worst u_part0/core_clk 0.6285 ns (at most 0.32), u_part3/core_clk 0.532 ns (at most 0.32)
   FAIL  slack        53 of 69 items passed, 892 s
           fail hold/func/SS: -0.025548 ns (at least 0), scan_in[1] to u_part0/scan_in[1]; 3 of 17420 endpoints miss, by 0.04229 ns in all
           fail pulse_width/func/SS: -8.0268 ns (at least 0), u_part0/core_clk; 8 of 8136 endpoints miss, by 33 ns in all
           fail hold/func/FF: -0.087402 ns (at least 0), scan_in[1] to u_part0/scan_in[1]; 154 of 17420 endpoints miss, by 4.597 ns in all
   PASS  routing      5 of 5 items passed, 908 s
   PASS  macros       19 of 19 items passed, 914 s
   figures: die_area_um2=78765 core_area_um2=76212 cell_area_um2=6859.5 wire_length_um=3.8176e+05 period_ns=0.8889 setup_slack_ns=0.045141 hold_slack_ns=-0.087402
   SIGNOFF FAIL bsr_top_trial (not signed off): 4 passed; failed: slack, electrical

Setup passes with +45.1 ps. The slew and pulse-width misses are all at the
core_clk pins of ``u_part0`` and ``u_part3`` (and more pins at SS), at the
same corners and modes, so they have one cause on the nets that end at
those pins, which the flow's estimate did not see. The hold misses are on
the scan inputs that run from the top's ports straight into the
partitions. Neither was traced in this run. Sign-off's hold is read against
the placed views, while the flow's was read against the routed ones.

The sign-off of the top should read the ``views_routed/`` files, because
with the placed views the partitions' registers are timed about 165 ps
(SS) earlier than the tree was built for. That setting is in
``signoff/bsr_top.toml`` and was not changed here.

Cause and fix
-------------

Global routing of the tree stage's database failed twice before it ran at
all. The first attempt stopped while the shift constraints were read::

   [WARNING STA-3793] tied pins may make gates within a model switch as one, unseen here: u_part0/port_clk, u_part1/port_clk, u_part2/port_clk, u_part3/port_clk.
   FLOW-ERROR load: constraints/bsr_top_shift.sdc has unmatched or refused lines

The shift and capture modes hold the port clocks at 0, and the partition's
view has no test mux to switch. The tree stage met the same message, but
outside the read of the constraints, so it passed there. The message is now
tolerated like STA-1122 and STA-1556.

Global routing then ended with overflow on M4 and M6 in each of three
attempts, so the stage stopped as it should:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Overflow, max H / total
     - Tightest area
   * - Placement density 0.60, layer adjustment 0.25
     - 2 / 14
     - (254.2, 87.8) um, 97%
   * - Density 0.60, adjustment 0.15
     - 4 / 19
     - (242.8, 92.3) um, 110%
   * - Density 0.50, adjustment 0.25
     - 3 / 16
     - (254.2, 86.6) um, 99%

Every hot spot lies in the horizontal channel of about 7 um between the
tops of the power and list RAMs (at about 86 um, halo included 88 um) and
the south edge of ``u_part2`` (93.3 um), which carries the partition's
south pins. Only M2, M4 and M6 run horizontally there, because the
partition blocks M1 to M6 and M7 is vertical. More track per layer and a
lower placement density moved no capacity into that channel, so both were
set back to the partition's values. The cure is in the floorplan: a taller
gap between the south macros and the partitions, or the power and list RAMs
moved from under the partition's pins. That is a floorplan change and was
not made here.

Repair on the global routes also added about 9,700 buffers (RSZ-0038), most
of them on nets into or over the partitions that the repair buffers for
sharper edges (RSZ-9972, 9,384 nets), so the cell count grew by a third.

Open
----

- Global routing does not converge on the committed floorplan (above), so
  the flow stops there. The detailed router cleared the three overflowing
  edges in the trial, which suggests that the stop is stricter than the
  router needs, but the stop was kept. The trial's layout is not in the
  build.
- The spread of the top's core_clk registers is 57 to 66 ps after repair,
  over the 40 ps bound that the builder aimed at (CTS-0911 kept 47 ps back
  for routing).
- The SRAM clock pins miss their 40 ps lead. After repair they arrive from
  11 ps before to 45 ps after their input registers at SS.
- The partition's timing views are written in the functional mode only, so
  the top's shift and capture modes see the partition as in the functional
  mode (STA-3793).
- ``signoff/bsr_top.toml`` still names ``views/``, which must change to
  ``views_routed/`` before sign-off. The trial's sign-off therefore timed
  the partitions with ideal clocks inside.
- The top's synthesis reads ``views/bsr_partition_slow.lib``, which the
  abstract rule writes as a by-product, so make can synthesize the top
  before the abstract is written again and then rebuild the top on its
  next call.
- Sign-off of the trial layout fails electrical (clock slew at the
  partitions' core_clk pins) and slack (the same pins' pulse width, and
  hold of the scan inputs into the partitions, -87 ps at FF). The causes
  were not traced.
- Not run: the sign-off command on the build's top (no routed top there),
  the other sign-off checks, equivalence of the routed netlist, and the
  layout check on the tree stage.
