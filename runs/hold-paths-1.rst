hold-paths-1
============

The hold-fix cells of the last full pass (route-partition-3 and route-top-4)
sorted by the class of the path that each one sits on, with the global-route
estimate of the worst hold endpoints set against extraction. The run used
copies of both levels' routed and global-route databases and of the routed
partition's views, at commit 3949d21::

   make -j2 hold-paths PNR_THREADS=2 BUILD=<copy> -o <each copied database>
   make <copy>/checks/hold_paths_fast_view/bsr_top.txt HOLD_PATHS_VIEW=fast \
     HOLD_PATHS_DIR=<copy>/checks/hold_paths_fast_view PNR_THREADS=2 BUILD=<copy> -o ...
   make hold-paths-broken PNR_THREADS=2 BUILD=<copy> -o ...

The ``-o`` options keep make from rebuilding the copied databases from the
newer flow scripts. Both levels took 3 min 20 s with two sessions of two
threads, beside the second command. The top's class run took 74 s, of which
21 s timed the 6,125 hold-fix cells in six scenes, and each estimate run
about 40 s. The broken run failed on its unreadable estimate line, as it
must.

A cell's class comes from the start and end of the worst hold path through
it over the six scenes. A cell is needed alone when that slack is below its
own delay, and with its chain when it is below the summed delay of the hold
cells on the path, the same criteria as the hold-fix area check. Judged in
the worst scene only, they give 438 and 1,504 cells where the hold-fix area
check gives 456 and 1,511 over every scene. Other HB are HB cells that
other repairs placed, not inserted ``hold<N>`` cells.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Other HB
     - um2
     - Needed alone
     - Needed with chain
     - Endpoints
     - Worst at FF
   * - port to register
     - 308
     - 140
     - 23.7
     - 132
     - 302
     - 159
     - +19.9 ps
   * - register to port
     - 145
     - 145
     - 8.5
     - 0
     - 0
     - 142
     - +27.5 ps
   * - SRAM inputs
     - 119
     - 0
     - 7.0
     - 7
     - 11
     - 233
     - +19.0 ps
   * - SRAM outputs
     - 0
     - 0
     - 0.0
     - 0
     - 0
     - 256
     - +145.4 ps
   * - scan shift
     - 1,526
     - 4
     - 89.2
     - 8
     - 125
     - 5,130
     - +10.3 ps
   * - register to register
     - 57
     - 1
     - 3.3
     - 0
     - 0
     - 4,730
     - +18.5 ps
   * - all
     - 2,155
     - 290
     - 131.7
     - 147
     - 438
     - 10,650
     - +10.3 ps

Every cell has its worst path at FF. The scan shift, SRAM input and
register-to-register paths have the same slack in all three modes, because
the SI and SRAM checks do not depend on the mode. The port-to-register cells
are worst in shift and capture only, where the ports are timed on core_clk,
and the 143 register-to-port cells in the functional mode.

Top
---

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Other HB
     - um2
     - Needed alone
     - Needed with chain
     - Endpoints
     - Worst at FF
   * - top registers to partition pins
     - 31
     - 27
     - 1.8
     - 0
     - 0
     - 296
     - +17.9 ps
   * - partition pins to top registers
     - 254
     - 105
     - 15.0
     - 0
     - 0
     - 536
     - +110.8 ps
   * - port to partition pin
     - 969
     - 195
     - 83.0
     - 19
     - 963
     - 280
     - +12.5 ps
   * - port to register
     - 256
     - 34
     - 17.0
     - 0
     - 224
     - 95
     - +27.9 ps
   * - register to port
     - 85
     - 85
     - 5.0
     - 0
     - 0
     - 103
     - +31.3 ps
   * - SRAM inputs
     - 372
     - 45
     - 21.7
     - 1
     - 68
     - 615
     - +8.4 ps
   * - SRAM outputs
     - 0
     - 0
     - 0.0
     - 0
     - 0
     - 256
     - +136.5 ps
   * - scan shift
     - 1,596
     - 434
     - 94.1
     - 0
     - 240
     - 8,124
     - +9.4 ps
   * - register to register
     - 2,529
     - 2,270
     - 147.6
     - 0
     - 9
     - 7,227
     - +15.2 ps
   * - other
     - 25
     - 25
     - 1.5
     - 0
     - 0
     - 20
     - +191.8 ps
   * - no timed hold path
     - 8
     - 8
     - 0.5
     -
     -
     -
     -
   * - all
     - 6,125
     - 3,228
     - 387.1
     - 20
     - 1,504
     - 17,552
     - +8.4 ps

Every class has its worst paths at FF, except that 217 of the
partition-to-top cells and 3 of the others are worst at SS. The 969
port-to-partition cells are worst in the functional mode, 12 of them tied
with the test modes. The port-to-register cells (240 in the functional
mode, 256 in the test modes) and the scan shift, SRAM input and
register-to-register cells tie across the modes.

The flow loads the partition's slow view at both corners, so the top's FF
scenes above time the partitions' pins with their SS arcs. A second run
read the partition's fast view at FF (``HOLD_PATHS_VIEW=fast``). It changes
only the rows at the partitions' pins:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst at FF, flow's view
     - Worst at FF, fast view
     - Needed with chain, fast view
   * - top registers to partition pins
     - +17.9 ps
     - +53.4 ps
     - 0
   * - partition pins to top registers
     - +110.8 ps
     - +13.0 ps
     - 7
   * - port to partition pin
     - +12.5 ps
     - +37.7 ps
     - 957

With the fast view, all 254 partition-to-top cells are worst at FF. The
fast view's +37.7 ps from ports into partition pins matches flat-timing-2's
+38.8 ps from ``scan_in[3]`` into ``u_part0``.

Worst hold paths
----------------

The ten worst hold paths at FF are the same in all three modes and carry no
hold cell. The first five of each level, with the names shortened::

   partition
   +10.3 ps  u_mac_array.u_psum_out.psum_data[7]/QN -> psum_data[41]/SI
   +10.5 ps  u_weight_buffer.g_ring[1].ring[7][62]/QN -> ring[8][62]/SI
   +10.6 ps  u_mac_array.u_psum_out.psum_data[3]/QN -> held[0][42]/SI
   +10.6 ps  u_weight_buffer.g_ring[1].ring[9][62]/QN -> ring[6][62]/SI
   +10.6 ps  u_weight_buffer.g_ring[1].ring[9][50]/QN -> ring[6][50]/SI
   top
   +8.4 ps   u_beam_select.ram_write_data[41]/QN -> list RAM wd_in[41]
   +9.4 ps   u_beam_sum.rb_done/QN -> u_registers.guard[12]/SI
   +10.6 ps  u_egress.tx_tdata[60]/QN -> tx_tdata[59]/SI
   +10.7 ps  u_beam_select.ram_write_data[39]/QN -> list RAM wd_in[39]
   +10.8 ps  u_power_avg.m_imag[3]/QN -> m_imag[1]/SI

The worst paths that do carry hold cells at the top run from ``scan_in[2]``,
``scan_in[3]`` and ``scan_in[10]`` into partition pins (+12.5 to +13.4 ps,
one or two cells) and into the list RAM's write data (+14.7 to +16.3 ps,
one cell each). In the partition they are scan shift paths with one cell
and +14.9 to +16.6 ps. The reports list them with their cell counts, and
the cell lists beside them give every cell's path.

Estimate and extraction
-----------------------

The global-route databases hold the same 6,125 and 2,155 hold-fix cells as
the routed ones, so the endpoints compare one for one. The first table takes
the 300 worst endpoints at FF of each mode by extracted slack, and the
second the 50 worst of each class, both at the top. A positive difference
is an estimate more hopeful than extraction.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Class
     - Count
     - Mean
     - Lowest
     - Highest
   * - worst 300 a mode
     - scan shift
     - 852
     - -0.1 ps
     - -3.1 ps
     - +5.1 ps
   * - worst 300 a mode
     - SRAM inputs
     - 36
     - +11.7 ps
     - +10.1 ps
     - +14.0 ps
   * - worst 300 a mode
     - port to partition pin
     - 9
     - +9.7 ps
     - +7.7 ps
     - +11.5 ps
   * - worst 300 a mode
     - all
     - 900
     - +0.5 ps
     - -3.1 ps
     - +14.0 ps
   * - worst 50 a class
     - top registers to partition pins
     - 50
     - +6.4 ps
     - -1.4 ps
     - +14.4 ps
   * - worst 50 a class
     - partition pins to top registers
     - 50
     - -7.4 ps
     - -13.3 ps
     - -1.2 ps
   * - worst 50 a class
     - port to register
     - 50
     - -2.0 ps
     - -10.7 ps
     - +7.2 ps
   * - worst 50 a class
     - register to port
     - 50
     - +6.9 ps
     - +4.1 ps
     - +9.1 ps
   * - worst 50 a class
     - SRAM inputs
     - 50
     - +7.2 ps
     - -0.9 ps
     - +14.0 ps
   * - worst 50 a class
     - SRAM outputs
     - 50
     - -5.7 ps
     - -6.9 ps
     - -4.7 ps
   * - worst 50 a class
     - scan shift
     - 50
     - 0.0 ps
     - -1.5 ps
     - +2.9 ps
   * - worst 50 a class
     - register to register
     - 50
     - +1.2 ps
     - -1.2 ps
     - +3.8 ps

In the partition the 900 worst endpoints are all scan shift paths, with a
mean of +0.2 ps and a range of -1.8 to +2.8 ps. Its worst 50 SRAM inputs
differ by +2.0 ps on average and +7.8 ps at most, and every other class by
less than 3 ps on average.

The estimate overstates the top's clock tree at FF. On the worst SRAM path
the launching register's clock arrives at 237.7 ps on the estimate and at
194.4 ps extracted, while the list RAM's clock pin, fewer levels down the
tree, arrives at 223.0 ps and 189.6 ps. The estimate thus credits the path
with about 10 ps of clock lead that extraction takes back, and gives +22.4 ps
where extraction gives +8.4 ps. The paths into the partitions and to the
output ports, which the estimate also favours by 6 to 7 ps on average, were
not traced.

Partition boundary
------------------

The top's registers and SRAMs on either side of the partitions' pins, from
the fast-view run:

.. list-table::
   :header-rows: 1

   * - Direction
     - Endpoints
     - Worst at SS
     - Worst at FF
     - Without hold cells at FF
     - Hold cells
     - Needed with chain
   * - top to partition pins
     - 296
     - +125.0 ps
     - +53.4 ps
     - +48.9 ps
     - 31
     - 0
   * - partition pins to top
     - 548
     - +39.5 ps
     - +13.0 ps
     - -2.7 ps
     - 254
     - 7

Slacks are the same in all three modes. With the flow's view the top to
partition pins have +17.9 ps at FF (+4.9 ps without hold cells) and the
partition pins to the top +110.8 ps, so no cell is needed in either
direction.

The top's boundary registers need no hold cell towards the partitions. Of
the 31 cells on those paths, 27 are other repairs' buffers. From the
partitions into the top, the views give +39.5 ps at SS and +13.0 ps at FF,
and 7 of the 254 cells there are needed at FF with the fast view. The flat
netlist disagrees. flat-timing-2 gives at least +102.0 ps at SS and +41.9 ps
at FF to every register-to-register path across a partition's pins, on
sign-off's parasitics of the same layouts. The partition's views are thus
pessimistic for its outputs' hold by at least 60 ps at SS and 29 ps at FF,
and the 254 cells are spare by the flat figures.

A later top clock was weighed with 30 ps at SS and 19 ps at FF, in the ratio
of the gap between the two levels' mean core_clk arrivals in flat-timing-2's
clock arrival lists (33.8 ps at SS and 21.6 ps at FF). It frees no hold cell, since none is
needed into the partitions. With the fast view it puts 32 of the
partitions' output paths under hold at FF, which would take about 32 new
cells of 15.7 ps, and none at SS. With the flow's view, and by the flat
figures, it costs none. Balancing the top's registers to the partitions'
would therefore save nothing and cost at most about 32 hold cells.

What the classes mean
---------------------

- Scan shift paths run from QN straight to the next SI and keep about
  +10 ps at FF without any cell, against the 10 ps hold uncertainty. Only
  240 of the top's 1,596 cells and 125 of the partition's 1,526 are needed,
  so the rest is margin, from the old 10 ps repair margin and from repair's
  padding of endpoints that meet hold narrowly (105 buffers on 114 endpoints
  in route-top-4's global-route stage).
- SRAM inputs need cells because the SRAM views ask for 50 ps of hold,
  55 ps under the check derate, which the clock-to-Q and the clock lead do
  not cover at FF. The need is real. 64 of the top's 68 needed cells are at
  the power RAM. These endpoints are also where the estimate is most
  hopeful, by up to 14 ps.
- Port to partition pin at the top is the fronthaul data on the port
  clocks. Its budget has a minimum input delay of 0 at the port clock's own
  edge, because the top has no register on that clock to refer to. The
  partition's ``rx`` pins ask for about 37 ps of hold at FF (55 ps in the
  slow view that repair saw), behind 19 ps of top clock tree and 10 ps of
  uncertainty, so each pin needs about 65 ps of data delay. That need is
  real for the budget as written. The cells give 111 ps on average, and
  these paths keep 75 ps on average with the fast view (55 ps with the
  flow's), so part of each chain is spare. The needed-with-chain count says
  only that a chain cannot go whole.
- Port to register at both levels comes from the 0 ps minimum input delay at
  a register near the mean clock arrival, against registers that clock later
  (``air_time`` and ``tx_tready`` at the top, the ``rx`` and codebook ports of
  the partition in the test modes). It is a margin of the port budgets. The
  partition's cells also hold up the hold arcs of its views, so they cannot
  be taken out for the top's sake alone.
- Register to register at the top is mostly other repairs' buffers (1,761
  ``load_slew`` and 509 ``rebuffer`` cells sized to HB1xp67), of which 9 are
  needed. Register to port is only such buffers, none needed.
- Partition pins to top registers is a margin of the partitions' views, as
  above, and no cell is needed by the flat figures. Clock skew does not
  call for cells at the boundary. The top's registers clock about 30 ps
  before the partitions' at SS, which adds to these paths' slack and takes
  from the paths into the partitions, which still keep +125.0 ps at SS.

Left out and unchecked
----------------------

- The flow's own loader reads the partition's slow view at both corners, so
  hold repair and the hold-fix area check time the partitions' pins at FF on
  SS arcs. The fast-view figures come from a second run that swaps the view
  at the fast corner.
- The needed figures ignore the load that a removed cell leaves on its
  driver, as in the hold-fix area check.
- The later clock was applied to the whole top tree, SRAMs included, and to
  the worst path of each endpoint only. Ports were left out, because the
  core_clk port budgets refer to a top register's clock pin and move with
  it. New cells are priced at the median delay of an inserted hold cell at
  that corner, and a path with cells only partly freed counts none.
- The views' pessimism at the partitions' outputs was read from the flat
  figures of flat-timing-2, not traced to the views' arcs.
- The run used the last full pass only. The flow with a 0 ps hold margin,
  hold repair on global routes alone and hold buffers for hold repair alone
  has not been built yet. On this pass its estimate could leave the SRAM
  inputs and the partitions' input pins up to 14 ps short after
  extraction.
