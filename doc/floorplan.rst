Floorplan
=========

The partition and the top are laid out by one set of stage scripts in
``flow/``, driven by make. Each level has its own settings file
(``flow/bsr_partition.cfg.tcl`` and ``flow/bsr_top.cfg.tcl``) that holds the
outline rule, the macro plan, the pin plan, the grid and the scan chains. The
scripts find macros and ports by query and compute their places from the
outline, so the plan follows the netlist as the RTL changes.

Running the flow
----------------

You run a stage of a level as ``make LEVEL-STAGE``, for example
``make bsr_partition-place_global``. Every stage reads the database of the one
before it and writes its own under ``build/LEVEL/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``: outline, rows, tracks, macros, pins, taps
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``pdn.odb``: rails, straps and supply pins
   * - ``scan``
     - ``flow/scan_swap.tcl``
     - ``scan.odb`` and ``scan.v``: scan flops in place of plain flops
   * - ``place_global``
     - ``flow/place_global.tcl``
     - ``place_global.odb``, ``.def`` and ``.v``
   * - ``stitch``
     - ``flow/scan_stitch.tcl``
     - ``stitch.odb`` and ``scan_chains.txt``
   * - ``place_detail``
     - ``flow/place_detail.tcl``
     - ``place_detail.odb``, ``.def`` and ``.v``
   * - ``report``
     - ``flow/report_placed.tcl``
     - ``reports/place_detail.rpt`` and ``reports/place_detail.metrics``
   * - ``picture``
     - ``flow/picture.tcl``
     - ``place_detail.png``
   * - ``abstract``
     - ``flow/abstract.tcl``
     - ``views/bsr_partition.lef`` and ``views/bsr_partition_slow.lib``
   * - ``check``
     - ``scripts/check_layout.tcl``
     - ``reports/check_place_detail.txt``

``make ci-flow`` takes the partition through global placement and runs the
layout check on it. The top needs the partition's abstract and timing view,
so ``make bsr_top-floorplan`` builds the partition first. The place and route
tool is named in ``tools/pnr.mk``, and the pictures come from OpenROAD, which
reads the DEF.

Partition
---------

Outline
~~~~~~~

Utilization is the standard cells, taps and macros over the core, and the
routed partition must come to 54%. The core is sized from the netlist with
every plain flop counted at the area of its scan twin, plus 9% for the taps,
the clock tree, repair and hold fixing, which is the growth measured from the
scan netlist to the routed partition (route-partition-1):

   core area = (scan cell area x 1.09 + macro area) / 0.54

The core is 1.10 times taller than wide (``core_aspect``), rounded up to
whole sites and rows, with 1.08 um between core and die on every side. The
outline was frozen with the RTL at the core that the rule gave for the frozen
netlist, 87.372 x 96.120 um. That growth of 9% held hold buffers that repair
no longer adds, once hold is repaired only where it misses (hold-repair-1),
and the routed partition then came to 52.5% in that core. The core is
therefore narrowed to 54% of the routed cells, and its height, which sets the
top die, stays. ``core_size`` in the settings holds it.

At 800 ps the layout's repair sizes and swaps more cells, and in that core
the routed partition came to 54.8% (run grade-place-1). The core of the
1.25 GHz grade is sized again from the grade's scan-inserted netlist and the
growth measured on it, 4.8% from the scan cells at the floorplan to the
routed cells, at the same height, so the top die stays:

   core area = (3,381.5 x 1.048 + 922.9) / 0.54 = 8,273 um2

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Up to release 1.2
     - 1.25 GHz grade
   * - Scan cell area
     - 3,310.9 um2 (5,130 flops)
     - 3,381.5 um2 (5,130 flops)
   * - Macro area
     - 922.9 um2
     - 922.9 um2
   * - Cells and macros, routed in the older core
     - 4,405.3 um2 (trial e4 of hold-repair-1, 52.5%)
     - 4,467.4 um2 (grade-place-1, 54.8%)
   * - Core
     - 84.834 x 96.120 um (8,154 um2)
     - 86.076 x 96.120 um (8,274 um2)
   * - Die
     - 86.994 x 98.280 um
     - 88.236 x 98.280 um (8,672 um2, goal 8,800)
   * - Routed utilization, without fill
     - 54.1% (trial e5)
     - 54.31% (release-1.3.2)

A square partition of the same area makes the row of four too wide for the
2:1 top, whose height the partition sets, and an aspect of 1.12 made the row
too narrow, with 12.3 um at its ends, at the channels of 8 um then used.

Macros
~~~~~~

The two grid regfiles stand in a column against the west core edge, centred
on the core's height, mirrored (``MY``) so that their pins face east towards
the MAC array. The codebook stands against the east core edge, centred on the
core's height, unmirrored so that its pins face west. The fakeram pins are all
on one edge in M4, and the rows in front of them stay open for the hold
buffers of each input. Every macro has a 2 um halo in which no row is left,
and the macros stand flush with the core edge, so no row beside them is short
enough to lose its taps.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``port_clk``, ``rst_port_n``, ``rx_*``
     - north
     - M5
   * - every other signal port
     - south
     - M5
   * - ``VDD``, ``VSS``
     - M6 straps
     - M6

The pins are first spread along their edge and placed again after a first
global placement, where the logic wants them.

Power grid
~~~~~~~~~~

M1 and M2 follow the rows at a pitch of 0.54 um. M5 straps (0.12 um at
5.4 um) and M6 straps (0.288 um at 5.4 um) cross the core, and the M6 straps
are the partition's supply pins. The macros' M4 supply pins join the M5
straps through their own macro grid. The grid stays at or below M6, the
partition's top routing layer. Sign-off puts its static drop at 0.81%
(5.6 mV) against the 1% share of the partition (signoff-partition-3).

Scan
~~~~

After the floorplan, every plain flop is replaced by its scan twin under the
same name (``DFFHQNx1`` by ``SDFHx1`` and so on). ``SDFH`` with SE low stores
``!D`` and gives it on QN, as ``DFFHQN`` does, so the function is unchanged.
``scripts/check_scan_twins.py`` checks this for every pair from the Liberty
functions before the swap runs. The asynchronously cleared flops (the reset
synchronizers and ``rx_tready``) keep their cells. Until stitching, SI and SE
are tied low.

After the first global placement the flops are stitched by location. Each
flop's domain is found by tracing its clock pin back through clock gates,
muxes and buffers to a clock port. Chain 0 takes the ``port_clk`` domain and
chains 1 to 3 split the ``core_clk`` domain into three stripes of equal
count. Each stripe runs north on its west half and back south on its east
half, so both ends lie near the south-edge scan pins. A chain never ends on a
synchronizer's first stage. Every chain inverts at each flop, because
``SDFHx1`` has only QN.

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

``make bsr_partition-final`` continues from detailed placement through the
clock tree (``flow/cts.tcl``), global routing, detailed routing, the
post-route repair (``flow/eco.tcl``) and the finish (fill, final database,
netlist, DEF and GDS). The tree is built with
clock wires estimated on M5 and a skew bound of 40 ps. The SRAM clock pins
are taken off the clock nets before the tree is built and are fed
afterwards as described below. The constraints are read again once the tree is built, and repair
then times the functional, shift and capture modes at the slow and fast
corners together, so that the removal checks of the reset synchronizers in
the test modes are repaired as well. Hold repair may use the ``HB`` delay
cells. Every port gets a buffer before repair.

Global routing holds back a quarter of every edge's tracks for the detailed
router (a layer adjustment of 0.25). The stage stops on any edge short of its
real tracks, and on more than ``overflow_limit`` tracks over the adjusted
capacity: 0 in the partition and 100 at the top, where the buses to the
partitions fill the band under the partition row and 67 such tracks routed
with no violation (route-top-2).

After detailed routing, the ``eco`` stage (``make bsr_partition-eco``)
extracts the routed layout and times the functional, shift and capture modes
at SS, TT and FF. It counts the endpoints below zero setup or hold slack in
each scene, the slew, capacitance and fanout violations, and the nets that
have pins but no wires. The counts go to ``reports/eco.metrics`` and the
failing checks to ``reports/eco_violators.rpt``. When nothing fails,
``eco.odb`` is a byte copy of ``route_detail.odb``. Otherwise each failing
kind is repaired on an incremental global route, with the margins of global
routing and the ``HB`` cells for hold only. Only the new and changed cells
are legalized, and the nets whose pins changed or moved lose their wires and
are routed again in detail. The layout is extracted and timed after each
round. The stage stops with an error if anything still fails after three
rounds or the router leaves violations. The finish reads ``eco.odb``.

You can see the repair work with ``make eco-planted``. It copies the routed
partition into ``build/eco-planted/``, takes out the hold buffers in front of
the four scan inputs behind the longest chains of them
(``tests/cases/eco/plant_hold.tcl``) and runs the ``eco`` stage on the copy.
The target passes only if the copy fails hold before the repair and the last
round leaves no failing check, unrouted net or router violation
(``scripts/check_eco.py``, run eco-planted-1).

.. list-table:: Routed partition (run route-partition-3)
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk insertion from the pin, SS and FF
     - 205 ps and 116 ps
   * - port_clk insertion from the pin, SS and FF
     - 178 ps and 96 ps
   * - Spread of register clock arrivals, SS
     - 49 ps (core_clk), 6 ps (port_clk)
   * - Hold cells
     - 2,155, 131.7 um2, 3.7% of the cell area
   * - Utilization without fill
     - 53.6%

Each SRAM clock pin is fed by a buffer of its own beside the SRAM, which a
small tap buffer at the driver of a tree net feeds in turn. The tree stage
picks the tree net and the buffer cell whose lead over the SRAM's input
registers comes nearest to 40 ps at SS, so that the SRAM's 25 fF load stays
off the register tree (route-partition-3). The pins lead by 35 to 42 ps at
SS and 17 to 24 ps at FF. The insertion delays, 205 ps (core_clk) and 178 ps
(port_clk) at SS, are shorter than the plan's 365 ps and 350 ps. The top
balances its own registers against them, and the total stays within the
595 ps and 350 ps budgets (clock-latency check).

Top
---

Outline
~~~~~~~

The die is a 2:1 rectangle. The four partitions hang in a row 5 um below the
north die edge with 11 um channels between them, and the 84 um queue and
power RAMs stand on the south core edge. The die height is therefore

   height = 5 + partition height + 11.5 + 84 + 2.16

rounded up to a row, where 11.5 um is the channel above the tall RAMs and
2.16 um the gap between core and die. The width is twice the height, and the
gap at each end of the partition row follows from it. The floorplan stops if
that gap falls outside 0 to 12 um, which means the partition's aspect has to
change. A 7 um channel above the tall RAMs overflowed in global routing
(route-top-1), because every horizontal wire to the partitions' south pins
above those RAMs runs in it.

.. list-table:: Outline with the grade's partition (release-1.3)
   :header-rows: 1

   * - Item
     - Value
   * - Partition
     - 88.236 x 98.280 um
   * - Die
     - 402.300 x 201.150 um
   * - Core
     - 397.980 x 196.830 um
   * - Channels between the partitions
     - 11.00 um
   * - Gap at the ends of the row
     - 8.16 um (10.66 um up to release 1.2)
   * - Gap above the queue and power RAMs
     - 11.71 um

Macros
~~~~~~

Every SRAM stands on the south core edge and is only mirrored, never turned.
The two beam banks stand 30 um apart under the middle of the partition row,
facing ``beam_sum`` between them. The power RAM stands about 48 um east of
them, with the logic of ``power_avg`` and ``beam_select`` between, which its
pins face, and the list RAM follows it 10 um to the east, also facing west.
With the power RAM 10 um after the beam banks, its 270 pins crowded that
channel and the channel above it (route-top-2). The two queue
RAMs stand against the east core edge, 26 um apart, facing the section queue
and egress logic between them.

A gap between two partitions or macros, or between one of them and the die
edge, counts as a channel when it is narrower than 24 um, and every channel
must be at most 12 um wide. Wider gaps hold logic.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
   * - ``port_clkN``, ``rst_portN_n``, ``rxN_*``
     - north, over partition N
     - M5
   * - ``cfg_clk``, ``rst_cfg_n``, ``reg_*``
     - west
     - M4
   * - ``tx_*``, ``air_time*``
     - east, 62 to 94 um up the edge
     - M4
   * - ``core_clk``
     - south, within 10 um of the southwest corner
     - M5
   * - every other signal port
     - south
     - M5

The registers that the east ports reach or are fed from, the ``air_time``
capture registers and the egress's launch and capture registers, 137 in all,
stand in a region 8 um deep beside those pins, over the same span
(``port_register_strips`` in the settings). The clock tree stage reports
how far they clock from the mean arrival, within 4 ps in release-1.3.2, so
that the 490 ps and 400 ps port budgets keep their wire short. Among the
logic, up to 110 um from the pins, they clocked 55 ps ahead of the mean and
the ``air_time`` capture met 800 ps by 7.2 ps only (runs/grade-closure-1.rst).

Power grid
~~~~~~~~~~

The top has the partition's rails and M5 and M6 straps in its own area, and
M7 straps (0.544 um at 10.8 um) over the whole die. The M7 straps join the
partitions' M6 supply pins through a macro grid, and the top's own M6 straps
directly, both with a cut pitch of 0.078 um, which keeps the V6 cuts 45 nm
apart. The list RAM, only 6 um wide, has M5 straps of its own at 1.08 um,
tied to its M4 pins and to the M6 straps, because a single core strap across
it dropped 2.9% (signoff-top-3).

Placement
---------

Global placement runs twice: once with the pins free, then, after the pins
are placed again, driven by timing and routability at a target density of
0.6. After stitching, detailed placement buffers the scan enable, repairs
slew, load and setup, legalizes and mirrors cells for wire length.

Placed timing is reported at the slow corner with the committed SDC, which
carries the 5% OCV, the 10% derate on the typical-only macro views and the
setup uncertainty of 3% of the period. Clocks are ideal until the clock tree
is built. The target is a worst ``core_clk`` setup slack no worse than -44 ps
on each level. The report also routes the placed design globally, without
keeping the routes, to give an overflow figure.

Layout check
------------

``scripts/check_layout.tcl`` holds a placed or routed level to this page and
to the limits (``make check-final`` on the routed levels). It fails on any of the following:

* a constraint that matches nothing, or an unconstrained endpoint
* a top routing layer or supply pin layer other than the limits', or a grid
  shape above the top routing layer
* a partition utilization outside 48.2% to 51.9% once placed, which leaves
  4% to 12% of growth to the routed 54%, or outside 53% to 55% once routed
  (``STAGE=final``)
* a macro outside the core, off the manufacturing grid, not fixed, overlapping
  another, with a row or cell in its halo, off its planned edge, or with its
  pins facing another side than planned
* a pin off its planned edge or layer
* a supply pin without a net, or a grid net with unconnected shapes
* a top channel wider than 12 um
* a plain flop left without scan, a chain other than planned, a chain that
  mixes clock domains or ends on a synchronizer's first stage, a scan flop in
  no chain, or an SE pin not driven from ``scan_en``

Before stitching, the check instead requires every SI and SE pin to be tied
low.
