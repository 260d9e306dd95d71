place-partition-1
=================

The first placement of the synthesized partition (``build/bsr_partition/synth/synth.v``,
synthesized from the working tree on commit 64f47ac, 10,559 cells) through
detailed placement, with the layout scripts not yet committed. The commands
were::

   make clean-layout
   make ci-flow bsr_partition-report bsr_partition-picture bsr_partition-check bsr_partition-abstract

All stages together took 23 s on 4 threads. Every timing figure rests on the
typical-only SRAM views and ideal clocks, so it is an estimate.

Outline
-------

The netlist gave 1,732.4 um2 of scan cells and 922.9 um2 of macros, so the
core came out at 72.846 x 72.900 um (5,310 um2), well below the first
estimate of 8,000 um2::

   FLOW floorplan: scan cell area 1732.4 um2 (2060 flops), macros 922.9 um2, core needed 5302 um2
   FLOW floorplan: core 72.846 x 72.900 um, 5310 um2, placed utilization 50.0%, routed estimate 53.9%

The two grid regfiles (67.2 um together) then fill all but 5.7 um of the
west edge. The outline is left to follow the netlist until the RTL is frozen.

Setup repair in detailed placement
----------------------------------

A trial top placement on stand-in top constraints missed the -44 ps target
by 35 ps (worst ``core_clk`` slack -79.4 ps on the 64-bit ``air_time`` plus
guard adder, with 215 ps slews behind an ``INVx1``), because detailed
placement only repaired slew and load. ``repair_timing -setup`` was added to
detailed placement, ahead of legalization. The same trial then gave -22.0 ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Detailed placement
     - Worst core_clk setup
     - TNS
   * - top (trial constraints)
     - repair_design only
     - -79.4 ps
     - -857.0 ps
   * - top (trial constraints)
     - with repair_timing -setup
     - -22.0 ps
     - -33.0 ps
   * - partition
     - repair_design only
     - +37.0 ps
     - 0
   * - partition
     - with repair_timing -setup
     - +44.1 ps, then +32.6 ps on a second run
     - 0

The two partition runs with the same inputs differ by 11.5 ps, so placement
on 4 threads does not repeat exactly.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup, core_clk / port_clk
     - +32.6 ps / +752.5 ps
   * - Worst hold, ideal clocks
     - -8.7 ps
   * - Cells (without taps)
     - 11,024, 5.6% SLVT
   * - Standard cell area
     - 1,788.7 um2
   * - Utilization (cells, taps, macros over core)
     - 51.1%
   * - Global placement overflow
     - 0.099
   * - Global route overflow (trial route, not kept)
     - 0
   * - Scan chains
     - 475, 529, 529 and 527 flops, all inverting

The layout check passed after global placement and after detailed placement
(``reports/check_place_global.txt``, ``reports/check_place_detail.txt``). The
picture is ``build/bsr_partition/place_detail.png``.

Not checked
-----------

Static IR drop, taps against sign-off's distance rule, the early sign-off run
on ``place_global.def`` and the equivalence of ``place_global.v`` with the RTL
were not run. Hold is not judged before the clock tree.
