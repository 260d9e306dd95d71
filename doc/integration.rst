Integration notes
=================

hesdin-bsr is delivered as one hardened block, ``bsr_top``, that holds four
copies of the hardened partition ``bsr_partition``. You place it with the four
fronthaul ports against the MACs on its north edge, the egress and the air-time
count on its east edge, the register port on its west edge and ``core_clk`` at
its southwest corner. The ports and registers are specified in the interface
page.

Clocks and resets
-----------------

Drive ``core_clk`` from the chip PLL at 1.125 GHz, each ``port_clkN`` from its
MAC at 390.625 MHz and ``cfg_clk`` from the management fabric at 200 MHz. The
clocks are asynchronous to each other, and every crossing is inside the block.

Each domain has its own reset. You can assert any reset at any time, alone or
with others, with the clocks running. Hold a reset low for at least 20 cycles of
its own clock, and for at least 20 core cycles in the case of ``rst_core_n``, so
that the delayed core reset takes effect. The block needs ``core_clk`` running
while any reset is released.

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
released when the count reaches the timestamp of its packets, so the timestamps
must lead the air time by more than the block's latency plus ``GUARD``. The
latency from the last beat of the last packet of an RB to the section's entry
into the queue is about two RB times (3,100 core cycles), because an RB is
processed while the next one is received.

Test
----

``test_mode`` must be static: 0 in functional mode and 1 in scan shift and
capture. In both scan modes every clock of the block is taken from
``core_clk`` at up to 100 MHz. ``scan_en`` selects shift. Scan chains 4N to
4N + 3 run through partition N and chains 16 to 19 through the top.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Fronthaul ingress N
     - ``port_clkN``
     - 1,150 ps
     - 1,150 ps
   * - Egress
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - Air-time count
     - ``core_clk``
     - 490 ps
     -
   * - Register port
     - ``cfg_clk``
     - 2.0 ns
     - 2.0 ns

Delays count from the mean clock arrival at the block's port registers.

Partition clock pins
--------------------

Each copy of ``bsr_partition`` is a hardened macro inside the block, and its
timing views give the delay from each clock pin to the partition's registers
as a min and a max clock tree path. The top's clock tree keeps the partition
pins on its trees and balances them against these paths. At SS the longest
path on a rising edge is 164.1 ps from ``core_clk`` and 158.4 ps from
``port_clk``.

.. list-table:: Clock insertion of bsr_partition from its timing views, at 10 ps input transition, in ps
   :header-rows: 1

   * - Pin
     - Corner
     - Min rise
     - Min fall
     - Max rise
     - Max fall
   * - ``core_clk``
     - SS
     - 100.4
     - 101.5
     - 164.1
     - 173.9
   * - ``core_clk``
     - TT
     - 72.3
     - 72.1
     - 118.7
     - 122.2
   * - ``core_clk``
     - FF
     - 55.8
     - 55.7
     - 92.9
     - 94.0
   * - ``port_clk``
     - SS
     - 133.5
     - 133.6
     - 158.4
     - 172.9
   * - ``port_clk``
     - TT
     - 95.1
     - 94.1
     - 113.0
     - 119.8
   * - ``port_clk``
     - FF
     - 73.2
     - 72.3
     - 87.4
     - 91.2

The table was written by ``make clock-pins`` (``scripts/clock_pins.py``) from
the routed views of run route-partition-3. It reads the views at an input
transition of 10 ps (``CLOCK_PINS_TRANSITION``), about the slew that the routed
top gives the partitions' ``port_clk`` pins at SS (route-top-4), and writes
``checks/clock_pins.rst`` in the build folder, so you can replace the table
after a new build. Note that these paths are shorter than the partition's own
flow figure for ``core_clk`` at SS, a mean register arrival of 205.1 ps with a
buffer driving the pin (route-partition-3). The flat clock latency check
measures the total over both levels.
