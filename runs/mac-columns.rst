mac-columns
===========

The partition was synthesized with four and with five MAC columns to choose
the number that brings it nearest its planned 23,000 cells while keeping an RB
within 1,536 cycles. Three columns need 2,112 cycles an RB and miss both the
throughput goal and the symbol, so they were not synthesized. Both runs used
the committed synthesis script (without the synthesis margin, which came
later) on commit 5ecf5f6, with only ``MAC_COLUMNS`` changed in a copy of the
package::

   make BUILD=/tmp/lead/p4/build /tmp/lead/p4/build/bsr_partition/synth/synth.v
   make BUILD=/tmp/lead/p5/build /tmp/lead/p5/build/bsr_partition/synth/synth.v

.. list-table::
   :header-rows: 1

   * - MAC columns
     - Cycles an RB
     - Cells
     - Area (um2, macros included)
     - core_clk slack, synthesis report
   * - 4
     - 1,536
     - 11,347
     - 2,541
     - -56.6 ps
   * - 5
     - 1,344
     - 18,381
     - 3,736
     - -48.8 ps

Five columns come nearest 23,000 cells, so ``MAC_COLUMNS`` is set to 5. The
extra 7,000 cells are the fifth column and the double-buffered weight store
(2,560 flops and their hold gates), which five columns need because five
weights do not fit one codebook word. The partition stays 4,600 cells under
its plan, so the plan's size is corrected to the measured one rather than
padded. With the 120 ps synthesis margin that followed, the five-column
partition came to 19,361 cells.

The slacks are the synthesis tool's stock report with ideal clocks and wires
by fan-out, before any repair, and rest on the typical-only SRAM views. Both
runs had the same worst path, from the sample register into the byte products
of the first multiplier stage.
