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
path on a rising edge is 148.9 ps from ``core_clk`` and 159.4 ps from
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
     - 108.3
     - 105.3
     - 148.9
     - 153.6
   * - ``core_clk``
     - TT
     - 74.6
     - 72.1
     - 107.1
     - 108.4
   * - ``core_clk``
     - FF
     - 54.7
     - 53.8
     - 84.0
     - 84.3
   * - ``port_clk``
     - SS
     - 134.3
     - 134.2
     - 159.4
     - 177.2
   * - ``port_clk``
     - TT
     - 96.1
     - 95.0
     - 115.0
     - 122.6
   * - ``port_clk``
     - FF
     - 74.0
     - 73.1
     - 89.6
     - 93.5

The table was written by ``make clock-pins`` (``scripts/clock_pins.py``) from
the routed views of run signoff-clean-2. It reads the views at an input
transition of 10 ps (``CLOCK_PINS_TRANSITION``), about the slew that the routed
top gives the partitions' ``port_clk`` pins at SS, and writes
``checks/clock_pins.rst`` in the build folder, so you can replace the table
after a new build. Note that these paths are shorter than what the
partition's registers see behind a driven pin: in the same run the latest
``core_clk`` register is reached 200.6 ps after the pin at SS, with a buffer
driving it, and flat timing finds the partitions' registers about 50 ps
after the top's. The flat clock latency check measures the total over both
levels: 383.2 ps for ``core_clk`` and 207.4 ps for the port clocks at SS,
against the specification's 595 ps and 350 ps.
