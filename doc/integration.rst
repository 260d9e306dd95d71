Integration notes
=================

hesdin-bsr is delivered as one hardened block, ``bsr_top``, that holds four
copies of the hardened partition ``bsr_partition``. You place it with the four
fronthaul ports against the MACs on its north edge, the egress and the air-time
count on its east edge, the register port on its west edge and ``core_clk`` at
its southwest corner. The ports and registers are specified in the interface
page, and the floorplan page describes how both levels are laid out. The
block is release 1.3.2, the 1.25 GHz grade, and the figures on this page
come from its release run, run release-1.3.2, unless a table or sentence
names an older run.

The grade differs from release 1.2 in the core clock and in the layout of
both levels. The ports and their budgets in nanoseconds are those of
release 1.2. So is the function, except where releases 1.3.1 and 1.3.2 mend
faults of the top's RTL. The two faults mended in release 1.3.1 concern when
a ``SCALE`` write takes effect and what ``reg_ack`` of a high-half codebook
write means. Since release 1.3.2, a high-half codebook write that a register
port reset abandoned no longer answers the first access after the reset
(interface page, sections Registers, Register port and Resets). Release 1.3.2
keeps the partition of release 1.3.1 and lays out the top again.

.. list-table:: Release 1.3.2 against release 1.2
   :header-rows: 1

   * - Item
     - Release 1.2 (run release-1.2)
     - Release 1.3.2 (run release-1.3.2)
   * - ``core_clk`` period
     - 888.9 ps (1.125 GHz)
     - 800 ps (1.25 GHz)
   * - ``bsr_partition``
     - 86.994 x 98.280 um
     - 88.236 x 98.280 um
   * - Gap at each end of the partition row
     - 10.65 and 10.66 um
     - 8.16 um
   * - East-edge pins (``tx_*``, ``air_time``)
     - 0.8 to 149.3 um
     - 80.2 to 93.1 um, with their registers in an 8 um strip beside them
   * - Design-set power, TT, workload
     - 31.343 mW
     - 33.613 mW
   * - Energy per RB, design-set
     - 37.445 nJ
     - 36.141 nJ

The die of ``bsr_top`` and its macro places are unchanged, so the wider
partitions take their width from the ends of the row.

Placing the block
-----------------

``bsr_top`` is 402.300 x 201.150 um. The four partitions hang in a row 5 um
below its north edge, and its six SRAMs stand on its south core edge. Every
signal pin lies on the die edge, on M5 along the north and south edges and on
M4 along the east and west edges. The pin map page lists every pin and bus
with its position.

.. list-table:: Pins of bsr_top by interface (run release-1.3.2)
   :header-rows: 1
   :widths: 22 34 12 8 24

   * - Interface
     - Ports
     - Edge
     - Layer
     - Span (um)
   * - Fronthaul port N
     - ``port_clkN``, ``rst_portN_n``, ``rxN_*``
     - north, over partition N
     - M5
     - 20.2 to 36.8, 119.5 to 136.1, 218.6 to 235.3, 317.9 to 334.5 for N = 0 to 3
   * - Egress and air time
     - ``tx_*``, ``air_time``
     - east
     - M4
     - 80.2 to 93.1 (``air_time`` from 85.9 to 92.2)
   * - Register port
     - ``cfg_clk``, ``rst_cfg_n``, ``reg_*``
     - west
     - M4
     - 73.8 to 89.7
   * - Core clock
     - ``core_clk``
     - south
     - M5
     - 9.9
   * - Core reset, test and scan
     - ``rst_core_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 0.7 to 372.0
   * - Supply
     - ``VDD``, ``VSS``
     - straps across the die
     - M7
     - see Power

Positions run from the west end of the north and south edges and from the
south end of the east and west edges. The pin plan gives the egress and
air-time pins the span from 62 to 94 um, and the floorplan placed them
within 80.2 to 93.1 um, interleaved. After a new build, ``make pin-map
PIN_MAP_TOP_RUN=RUN PIN_MAP_PARTITION_RUN=RUN`` writes the pin map page
again and names the runs that made the views. It reads the abstracts of
both levels, and ``make signoff`` builds only the partition's, so build the
top's first (``make build/bsr_top/views_routed/bsr_top.lef``).

Halos, channels and routing layers
----------------------------------

.. list-table:: Physical rules of each level, with the channels of run release-1.3.2
   :header-rows: 1

   * - Item
     - ``bsr_partition``
     - ``bsr_top``
   * - Signal routing
     - M2 to M6
     - M2 to M7
   * - Clock routing
     - M4 to M6
     - M4 to M7
   * - Supply pins
     - M6
     - M7
   * - Halo around every macro
     - 2 um, no rows or cells
     - 2 um, no rows or cells
   * - Core to die edge
     - 1.08 um
     - 2.16 um
   * - Channels
     -
     - 11.03 um between ``u_part0`` and ``u_part1`` and between ``u_part2``
       and ``u_part3``, 10.98 um between ``u_part1`` and ``u_part2``, 8.16 um
       at each end of the row, 11.71 um above the queue and power RAMs

The halos are the only keep-outs, and the flow sets no placement or routing
blockage. The channels hold cells and the top's wires. The partition's
abstract obstructs M1 to M6 over its whole area, so the top crosses a
partition on M7 alone. ``bsr_top`` uses
every layer up to M7 across its die, so you must treat M1 to M7 as blocked
and route over the block on M8 and M9. Every gap narrower than 24 um between
the partitions, the SRAMs and the die edge counts as a channel and is at most
12 um wide, and the 26 channels of the top pass (``check-final``,
release-1.3.2).

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V. The top's supply
pins are its M7 straps, which the partitions' M6 supply pins join through
V6 cuts at a pitch of 78 nm.

.. list-table:: Supply pins (run release-1.3.2)
   :header-rows: 1

   * - Level
     - Layer
     - Straps of each net
     - Width, pitch (um)
     - Extent (um)
   * - ``bsr_top``
     - M7, vertical
     - 39, of which 37 span the core's height and 2 the partition row
     - 0.544, 10.8
     - x 2.888 to 398.752, y 2.151 to 198.999
   * - ``bsr_partition``
     - M6, horizontal
     - 18
     - 0.288, 5.4
     - x 1.080 to 87.156, across the core

.. list-table:: Power grid of each level
   :header-rows: 1

   * - Layer
     - ``bsr_partition``
     - ``bsr_top``
   * - M1, M2
     - rails along the rows, 0.018 um at 0.54 um
     - the same in its own area
   * - M5
     - 0.120 um at 5.4 um
     - the same, and 0.120 um at 1.08 um over the list RAM
   * - M6
     - 0.288 um at 5.4 um
     - the same in its own area
   * - M7
     -
     - 0.544 um at 10.8 um over the whole die
   * - SRAM supply pins
     - M4, joined to M5
     - M4, joined to M5

The block's power in the bench workload at TT, as sign-off's power check
measures it on the final netlists, splits as below. The SRAM figures of the
specification are added to each SRAM by the limits and are not set by the
design. Every SRAM clock pin and every register bank that holds its value
behind an enable has a clock gate, so the SRAMs and most registers are
clocked only in the cycles in which they are accessed or loaded (plan,
sections Clocks and Clock gating).

.. list-table:: Power at TT in the workload, in mW (run release-1.3.2)
   :header-rows: 1

   * - Component
     - ``bsr_partition``
     - ``bsr_top``, its own
     - Four partitions and the top
   * - SRAM figures of the specification
     - 12.000
     - 31.000
     - 79.000
   * - SRAM pins, internal and switching
     - 1.080
     - 0.183
     - 4.505
   * - SRAM leakage
     - 0.387
     - 0.773
     - 2.320
   * - Registers, internal and switching
     - 2.749
     - 3.802
     - 14.799
   * - Clock gates
     - 0.016
     - 0.053
     - 0.116
   * - Clock tree
     - 0.977
     - 2.367
     - 6.274
   * - Other logic
     - 1.298
     - 0.315
     - 5.508
   * - Standard-cell leakage
     - 0.015
     - 0.029
     - 0.090
   * - Design-set power
     - 6.523
     - 7.523
     - 33.613
   * - Total
     - 18.523
     - 112.613, with the partitions
     - 112.613

``make power-summary`` splits a run's sign-off power this way after every
``make signoff``, into ``build/reports/``. The design-set power is 7.2%
above release 1.2's, because the same work is done in shorter cycles. Per
RB of 1,344 cycles it takes 36.141 nJ against 37.445 nJ, 3.5% less, mostly
in the registers and the SRAMs.

The other logic splits by unit as below. Synthesis names these gates itself,
so each is shared among the units whose registers, SRAMs and outputs it
feeds (sign-off page, section Power breakdown), and a partition's row at the
top holds the top's own cells that drive that partition. The rows are
rounded, so they can miss the total by up to 0.002 mW.

.. list-table:: Other logic by unit at TT in the workload, in mW (run release-1.3.2)
   :header-rows: 1

   * - Unit
     - ``bsr_partition``
     - ``bsr_top``, its own
     - Four partitions and the top
   * - ``u_mac_array``
     - 1.206
     -
     - 4.826
   * - ``u_ingress``
     - 0.068
     -
     - 0.272
   * - ``u_grid_banks``
     - 0.018
     -
     - 0.070
   * - Resets, synchronizers, clock mux, boundary registers and output ports
       of the partition
     - 0.006
     -
     - 0.025
   * - ``u_part0`` to ``u_part3``, the top's cells that drive them
     -
     - 0.148
     - 0.148
   * - ``u_beam_path.u_beam_sum``
     -
     - 0.052
     - 0.052
   * - ``u_beam_path.u_power_avg``
     -
     - 0.028
     - 0.028
   * - ``u_aligner``
     -
     - 0.022
     - 0.022
   * - ``bsr_top`` itself (boundary registers)
     -
     - 0.021
     - 0.021
   * - ``u_section_queue``
     -
     - 0.018
     - 0.018
   * - ``u_egress``
     -
     - 0.010
     - 0.010
   * - ``u_reg_port``
     -
     - 0.006
     - 0.006
   * - ``u_beam_path.u_recompress``
     -
     - 0.005
     - 0.005
   * - ``u_registers``
     -
     - 0.002
     - 0.002
   * - ``u_beam_path.u_beam_select``
     -
     - 0.001
     - 0.001
   * - Resets, synchronizers, clock mux and output ports of the top
     -
     - 0.001
     - 0.001
   * - Other logic
     - 1.298
     - 0.315
     - 5.508

The MAC array draws 93% of a partition's other logic and 88% of the block's.
Its five columns multiply a grid sample by a weight and accumulate the
product in every cycle of an RB (plan, section Partition), while the ingress
works only while a packet arrives. At the top, the cells that drive the
partitions' pins come first. Among them are the input buffers and the 479
hold cells between the block's inputs and the partitions' pins (hold-path
report of run release-1.3.2). The beam sum, which adds the four partial sums
as they arrive, follows. ``make power-summary`` writes the same split for a
new run into ``power_summary.txt``.

The specification allows a static IR drop of 3% on each rail. The partition
holds 1% of it and the top the remaining 2%, each measured by sign-off with
ideal supplies at every one of its own supply pin shapes, at the power above.

.. list-table:: Static IR drop against each level's share (run release-1.3.2)
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Worst place
   * - ``bsr_partition``
     - 1%
     - 0.457%
     - 0.465% (3.26 mV)
     - the codebook
   * - ``bsr_top``
     - 2%
     - 0.778% (5.45 mV)
     - 0.772%
     - the supply pins of ``u_part0``

The two add up to 1.23% on ``VDD`` and 1.24% on ``VSS``. In release 1.2
the top's worst place was the top-eight RAM of ``beam_select``
(``fakeram_32x46``), which still drops 0.701% on ``VDD``. ``u_part0`` now
comes before it, and on ``VDD`` so do the top's cells between the two queue
RAMs (0.732%). The top was measured with all 39 straps of each net
held at the supply, so your grid must feed every one of them, and its own
drop comes on top of these figures.

Clocks
------

Drive ``core_clk`` from the chip PLL at 1.25 GHz (800 ps), each
``port_clkN`` from its MAC at 390.625 MHz and ``cfg_clk`` from the
management fabric at 200 MHz. The clocks are asynchronous to each other, and
every crossing is inside the block.

Each clock pin reaches its registers through the block's own trees. The
table gives the insertion from the edge at the pin to every register of
that clock, in the functional mode and with the constraints' driver at the
pin, as the flat clock latency check measures it over both levels.

.. list-table:: Insertion from each clock pin, lowest to highest with the mean, in ps (run release-1.3.2)
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Pin
     - Registers
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 26,652 (8,040 in the top, 4,653 in each partition)
     - 353.4 to 391.2 (373.8)
     - 265.0 to 296.2 (281.9)
     - 215.1 to 245.9 (230.6)
   * - ``port_clk0``
     - 482 in ``u_part0``
     - 201.2 to 208.1 (203.7)
     - 142.3 to 148.9 (144.4)
     - 108.9 to 116.0 (111.7)
   * - ``port_clk1``
     - 482 in ``u_part1``
     - 202.8 to 209.7 (205.3)
     - 143.3 to 149.9 (145.5)
     - 109.6 to 116.7 (112.4)
   * - ``port_clk2``
     - 482 in ``u_part2``
     - 201.9 to 208.9 (204.5)
     - 142.7 to 149.3 (144.9)
     - 109.2 to 116.3 (112.0)
   * - ``port_clk3``
     - 482 in ``u_part3``
     - 201.5 to 208.4 (204.0)
     - 142.5 to 149.1 (144.6)
     - 109.1 to 116.2 (111.9)
   * - ``cfg_clk``
     - 93 in the top
     - 161.7 to 166.3 (162.8)
     - 119.3 to 121.6 (120.3)
     - 95.8 to 97.9 (96.8)

Each arrival is taken midway between its early and late value. The top's own
``core_clk`` registers are reached between 353.4 and 385.8 ps at SS and the
partitions' between 361.2 and 391.2 ps, within the specification's limits that
the sign-off page lists. In the test modes every domain runs on ``core_clk``
through the test muxes, and those paths are not in the table.

Resets
------

Each domain has its own reset. You can assert any reset at any time, alone or
with others, with the clocks running. Hold a reset low for at least 20 cycles
of its own clock, and for at least 20 core cycles in the case of
``rst_core_n``, so that the delayed core reset takes effect. The block needs
``core_clk`` running while any reset is released. Assertion reaches every
clear of the top and the partitions' reset pins within one core period, and
the clears inside a partition within one more. Release goes through a two-flop
synchronizer in each clock that the reset serves, and the interface page gives
the behaviour of each reset alone.

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 14 26 30 30

   * - Pin
     - Logic
     - Synchronizers (clock)
     - After release
   * - ``rst_core_n``
     - core logic of the top and of each partition
     - ``u_core_reset`` of the top and of each partition (``core_clk``),
       ``u_core_reset_port`` of each partition (port clock),
       ``u_reg_port.u_cfg_sync`` (``cfg_clk``)
     - The core logic of both levels leaves reset 18 core cycles later, 2 in
       the synchronizer and 16 in a delay line. The register port's core
       side comes up 16 core cycles after that, and the ports raise
       ``rx_tready`` within the time that the interface page gives
       (section Resets).
   * - ``rst_portN_n``
     - port side of partition N, and ``rxN_tready``, which it clears at once
     - ``u_partN/u_port_reset`` (``port_clkN``)
     - The port side leaves reset 2 port cycles later, waits until the core
       has returned every bank it held, and then raises ``port_up``
       (``STATUS`` bit N). Partition N then takes part in the alignment.
   * - ``rst_cfg_n``
     - register port, ``cfg_clk`` side
     - ``u_cfg_reset`` (``cfg_clk``)
     - The register port leaves reset 2 cycles later and accepts a request
       7 cycles after that, once it also sees the core out of reset. The
       first access then waits for a high-half codebook write that the
       reset abandoned (interface page, section Resets).

The block needs no order of release, because each side waits for the other
to come up. To bring the block up, release ``rst_core_n`` first, or with the
others, so that the register port and the ports are ready as soon as their
own resets rise. Note that the top and each partition synchronize
``rst_core_n`` on their own, so their core logic can leave reset a cycle
apart when the release falls near a ``core_clk`` edge. The block works in
either order: with the two levels released a cycle apart, each way round,
every check of the slice testbench passes (verification page, section
Benches beside the testbench).

Bring-up
--------

After the resets are released, program the block in this order:

1. Write the codebook of each partition through the codebook window, low half
   then high half of each of its 128 words.
2. Write ``SCALE``, ``AVERAGE_WEIGHT``, ``TIMEOUT``, ``GUARD`` and ``HORIZON``.
3. Write ``COMMAND`` with bits 0 and 1 set to clear the counters, averages and
   beam lists.
4. Set the bits of ``ENABLE`` for the partitions whose ports carry traffic.

Until an SRS occasion has been seen for an RB index, its sections carry beams
0 to 7 and a clear list-valid bit.

Timestamps
----------

The air-time count must advance by exactly one every core cycle. A section is
released when the count reaches the timestamp of its packets. The latency from
the last beat of the last packet of an RB to the section's last word in the
queue is 1,624 to 1,626 core cycles when the RB does not wait for the one
before it, and at most 2,674 core cycles (2.14 us at 800 ps) while every port
taking part sends one well-formed packet of every RB in timestamp order. An RB
waits for the one before it because RBs start at most once an RB time, and a
codebook write can hold a start back too (interface page, section Where
requests meet). The most is reached when the RB's last packet follows the last
packet of the RB before it on the same port, and a codebook write is waiting
when the RB could start.

Each timestamp must therefore lead the air time at the last beat of its RB by
at least this latency plus 6 cycles, for the egress to offer the section 3
cycles after its timestamp, and by at least the latency plus ``GUARD`` less
203 cycles, for the queue to take it (interface page, section Release
timing). The latency is counted in core cycles, which the grade leaves as
they were (``rb_cycles`` 1,344 in run release-1.3.2).

Timing budgets
--------------

Every port was closed to the budgets below, with a minimum delay of 0 ps on
every input and output. The outside logic may use the input delay from the
clock edge until the data reaches the pin, and must capture an output that
is valid the output delay ahead of the next edge.

.. list-table:: Port budgets in the functional mode
   :header-rows: 1
   :widths: 18 34 20 14 14

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Fronthaul ingress N
     - ``rxN_tdata``, ``rxN_tvalid``, ``rxN_tlast``; ``rxN_tready``
     - ``port_clkN``
     - 1,150 ps
     - 1,150 ps
   * - Egress
     - ``tx_tready``; ``tx_tdata``, ``tx_tvalid``, ``tx_tlast``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - Air-time count
     - ``air_time``
     - ``core_clk``
     - 490 ps
     -
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``; ``reg_rdata``,
       ``reg_ack``
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns
   * - Scan chains
     - ``scan_in``; ``scan_out``
     - ``port_clkN`` for chain 4N, ``cfg_clk`` for chain 16, ``core_clk``
       for the others
     - 355.6 ps
     - 355.6 ps
   * - Resets
     - ``rst_core_n``, ``rst_portN_n``, ``rst_cfg_n``
     - none
     - at most 800 ps (one core period) to each clear of the top and each
       partition pin
     -
   * - Test controls
     - ``test_mode``, ``scan_en``
     - none, held constant
     -
     -

The ``core_clk`` and ``cfg_clk`` budgets count from the mean arrival of the
clock at the top's own registers of that clock, so add the insertion of the
clocks table to refer them to the edge at the pin. The port clocks reach no
register of the top, so the top's sign-off counts the fronthaul and chain 4N
budgets from the edge at the pin, and flat timing counts them from the mean
arrival at the partitions' port registers, 204 to 205 ps later at SS. Both
pass (release-1.3.2), so you can read these budgets against the edge at
the pin. Flat timing also counts the ``core_clk`` budgets from the mean over
the registers of both levels, which lies 5.7 ps later than the top's own at
SS (373.77 against 368.03 ps), and passes with them as well.

In ``shift`` and ``capture`` every port keeps its delay of the table against
``core_clk`` at 10 ns, and the resets get an input delay of 1,150 ps, since
the tester drives them in step with the clock.

Every input, the clocks included, is timed with a ``BUFx4_ASAP7_75t_R``
driving it, and every output with a load of 4 fF. A weaker driver or a
heavier load takes its extra delay out of the budget. The constraints page
gives the reasons for the split and the exceptions.

Test
----

``test_mode`` must be static: 0 in functional mode and 1 in scan shift and
capture. With ``test_mode`` high, the test muxes take every clock of the
block from ``core_clk`` at up to 100 MHz, and the reset synchronizers are
bypassed, so each reset pin acts directly. ``scan_en`` selects shift.

To enter scan test:

1. Hold ``core_clk``, ``cfg_clk`` and every ``port_clkN`` low, and set
   ``test_mode`` to 1. Keep the port clocks low throughout, as the
   constraints of the test modes assume, and ``cfg_clk`` too, although its
   mux shuts it out.
2. Hold every reset high, and set ``scan_en`` to 1.
3. Clock ``core_clk`` with a period of 10 ns or more, and shift 2,680
   cycles to load the longest chain. Each ``scan_in`` bit may arrive up to
   355.6 ps after the ``core_clk`` edge, and each ``scan_out`` bit is valid
   from 355.6 ps before the next, both counted from the mean arrival at the
   top's registers as in the timing budgets.
4. For capture, set ``scan_en`` to 0 between 363 ps and 8,259 ps after a
   rising edge of ``core_clk`` at its pin, give the capture edges, and set
   ``scan_en`` back to 1 in the same window before the next shift. The
   falling edge of the test clock lies in that window at every corner. The
   resets are ordinary inputs in capture, with an input delay of 1,150 ps.
5. To leave scan test, stop the clocks, set ``test_mode`` to 0, and reset
   the block, because scan leaves every register in an arbitrary state.

``scan_en`` reaches the 28,649 scan flops and 131 register clock gates of
both levels after 29.6 to 1,723.0 ps at SS. The 26 SRAM clock gates take
``test_mode`` as their test enable and stay open through scan test. A
switch at the clock edge itself misses hold by up to 362.7 ps at SS, and a
switch 8,259.2 ps after the edge only just meets setup there, which gives
the window of step 4. TT and FF give wider windows (277.8 to 8,780.7 ps and
231.2 to 9,060.6 ps). These figures were measured with
``make scan-enable-delay`` on the routed netlists of run release-1.3.2 with
the parasitics of its sign-off, and the target measures them again on a new
build.

.. list-table:: Scan chains of bsr_top (run release-1.3.2)
   :header-rows: 1

   * - Chain
     - Through
     - Domain in ``func``
     - Flops
     - ``scan_out`` gives
   * - 4N
     - partition N
     - ``port_clkN``
     - 479
     - the complement
   * - 4N + 1, 4N + 2
     - partition N
     - ``core_clk``
     - 1,551 each
     - the complement
   * - 4N + 3
     - partition N
     - ``core_clk``
     - 1,549
     - the complement
   * - 16
     - top
     - ``cfg_clk``
     - 91
     - the complement
   * - 17, 18
     - top
     - ``core_clk``
     - 2,680 each
     - the bit shifted in
   * - 19
     - top
     - ``core_clk``
     - 2,678
     - the bit shifted in

Every scan flop has only an inverted output, so a chain of odd length gives
out the complement of what was shifted in. The scan flush check shifted a
pattern through all 20 chains of the routed netlists and found every bit
(release-1.3.2). The order of the flops in each chain is in the scan
description of each level (``bsr_top_scan_chains.txt`` and
``bsr_partition_scan_chains.txt``).

Partitions
----------

Each copy of ``bsr_partition`` is a hardened macro of 88.236 x 98.280 um
inside the block. Its fronthaul port (69 pins) lies on the north edge and its
core interface, reset, test and scan pins (223 pins) on the south edge, all on
M5, and its supply pins are M6 straps (run release-1.3.2). The constraints
page gives the partition's own budgets, and the pin map page its pins.

The partition's timing views give the delay from each clock pin to the
partition's registers as a min and a max clock tree path, timed on the
extracted wires of the routed partition. The top's clock tree keeps the
partition pins on its trees and balances them against these paths. At SS the
longest path on a rising edge is 200.7 ps from ``core_clk`` and 183.9 ps from
``port_clk``.

.. list-table:: Clock insertion of bsr_partition from its timing views, at 10 ps input transition, in ps (run release-1.3.2)
   :header-rows: 1

   * - Pin
     - Corner
     - Min rise
     - Min fall
     - Max rise
     - Max fall
   * - ``core_clk``
     - SS
     - 138.2
     - 140.0
     - 200.7
     - 202.1
   * - ``core_clk``
     - TT
     - 102.7
     - 104.4
     - 147.2
     - 151.6
   * - ``core_clk``
     - FF
     - 82.2
     - 83.6
     - 119.1
     - 123.5
   * - ``port_clk``
     - SS
     - 160.9
     - 158.2
     - 183.9
     - 196.3
   * - ``port_clk``
     - TT
     - 114.3
     - 112.5
     - 131.7
     - 138.4
   * - ``port_clk``
     - FF
     - 87.9
     - 87.1
     - 102.4
     - 106.4

The table was written by ``make clock-pins`` (``scripts/clock_pins.py``) from
the routed views of run release-1.3.2. It reads the views at an input
transition of 10 ps (``CLOCK_PINS_TRANSITION``), about the slew that the routed
top gave the partitions' ``port_clk`` pins at SS in release 1.1, and writes
``checks/clock_pins.rst`` in the build folder, so you can replace the table
after a new build.

These paths agree with what the partition's registers see behind a driven
pin. In the same run the partition's own sign-off, with a buffer driving the
pin, reaches its ``core_clk`` registers 200.7 ps after the pin on average at
SS, as the longest path of the view gives. The top's tree therefore places
its own registers among the partitions' (see Clocks). At SS the latest
register of both levels is a partition's, in ``u_part2``, reached 391.2 ps
after the corner pin, and the latest of the top 5.4 ps before it. Most of
the 37.8 ps of skew over both levels lies in the top's own tree, whose
registers span 32.4 ps from 353.4 ps on. The partitions are reached from
361.2 ps (``u_part0``) to 391.2 ps (``u_part2``), each over 16.4 ps. The
flat clock latency check measures the total over both levels, as the clocks
table gives it.

Hand-off views
--------------

``make handoff`` builds the views of both levels from the final databases
into ``handoff/bsr_partition/`` and ``handoff/bsr_top/`` in the build folder.
Run it after ``make signoff``, because the read-back of the constraints
compares them with the sign-off reports.
None of them is committed; every one is rebuilt from the committed sources,
and ``make handoff-compare HANDOFF_REFERENCE=DIR`` compares a rebuild with an
earlier hand-off folder (Liberty figures within 1% or 0.5 ps, text views
equal but for their dates, GDS by layout comparison). Each level's folder
holds the files below; ``LEVEL`` stands for the level's name.

.. list-table:: Hand-off views, each with the stage and script that writes it
   :header-rows: 1

   * - File
     - What it is
     - Written by
   * - ``LEVEL.gds``
     - Layout with the filler cells, merged with the standard cells' layouts
       and, at the top, with the partition's merged layout
     - The finish stage: ``flow/finish.tcl`` places the fillers and writes
       ``final/final.def``, and ``flow/merge_gds.py`` streams it out with
       KLayout. The SRAMs have no layout in the kit, so their cells stay
       empty and the finish log lists them.
   * - ``LEVEL.lef``
     - Abstract: outline, signal pins with their layers, supply pins, and
       obstructions over the whole area on every routing layer that the level
       uses (M1 to M6 for the partition, M1 to M7 for the top)
     - ``flow/abstract_routed.tcl`` on ``final/final.odb``, in the session of
       the SS view. Both abstracts also obstruct the threshold-voltage
       implant layers of their cells over the whole area, which a router
       ignores.
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing models with the clock tree in the arcs, one corner each
     - ``flow/abstract_routed.tcl``, one corner a session, on
       ``final/final.odb`` with ``final/final.spef`` and the functional
       constraints without input drivers. The partition's are the views that
       the top was built and signed off with.
   * - ``LEVEL.spef``
     - Parasitics of the routed layout
     - ``flow/extract.tcl`` on ``final/final.def``, with the kit's extraction
       rules and the cut resistances that sign-off uses. The kit's rules hold
       one process corner, so the one file serves SS, TT and FF.
   * - ``LEVEL_scan.v``
     - Netlist after scan insertion and stitching, before clock tree
       synthesis
     - ``flow/handoff_netlists.tcl`` on ``stitch.odb``
   * - ``LEVEL.v``, ``LEVEL_physical.v``
     - Routed netlist without and with the physical cells (fillers, decaps
       and taps)
     - ``flow/handoff_netlists.tcl`` on ``final/final.odb``
   * - ``LEVEL_MODE_CORNER.sdc``
     - Stand-alone constraints for ``func``, ``shift`` and ``capture`` at SS,
       TT and FF: the mean-arrival port delays are resolved to numbers for
       this layout and corner, and nothing is sourced
     - ``scripts/handoff_sdc.tcl`` (``make handoff-sdc``) on
       ``final/final.def`` and the level's parasitics; ``make
       handoff-sdc-check`` reads each back into the open timer on ``LEVEL.v``
       with ``LEVEL.spef`` and compares its slack with sign-off's
   * - ``LEVEL_scan_chains.txt``, ``LEVEL_scan_chains.json``
     - Scan description for ATPG: each chain's scan_in and scan_out ports,
       clock domain and test clock, length, flop order and lockup latches
     - ``scripts/scan_trace.tcl`` on ``final/final.odb`` and
       ``scripts/scan_description.py`` (``make handoff-scan``), checked
       against the stitch lists and the scan flush simulation

Time the stand-alone constraints with the kit's libraries as sign-off reads
them. The kit's clock gates (``ICG*``) make their timing arc from ``CLK`` to
``GCLK`` conditional on ``(ENA) + (!ENA * SE)``, and sign-off times that arc
without the condition. With the condition in, the partition's ``shift``
constraints gave 2 to 3 ps less setup slack and up to 13 ps more hold slack
than sign-off, while ``func`` and ``capture`` agreed exactly. This was
measured on the views of run signoff-views-1 and not again for the grade.
``scripts/ungated_liberty.py`` writes copies of the kit's sequential
libraries without the condition, which ``make handoff-sdc`` and the
read-back use.

Read the partition's port delays in its stand-alone constraints as numbers
for this layout only: sign-off places each budget at the mean clock arrival
of the level's own registers, and a new layout moves that arrival. At the top, read them
with the partition's timing view of the same corner.
