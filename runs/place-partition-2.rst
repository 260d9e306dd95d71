place-partition-2
=================

The partition with five MAC columns, from synthesis through detailed
placement, on commit 7ba0382. The commands were::

   make bsr_partition-check bsr_partition-report bsr_partition-picture bsr_partition-abstract
   make ci-flow bsr_partition-equiv-layout

The flow took 89 s on 4 threads, synthesis 25 s of it. Every timing figure
uses the typical-only SRAM views and ideal clocks, so it is an estimate.

Outline
-------

The square core of the first five-column run (95 um on a side) left the four
partitions 8.4 um too wide for the 2:1 top, whose height the partition sets.
The core is now 1.12 times taller than wide::

   FLOW floorplan: scan cell area 3310.9 um2 (5130 flops), macros 922.9 um2, core needed 8576 um2
   FLOW floorplan: core 87.534 x 98.010 um, 8579 um2, placed utilization 49.4%, routed estimate 54.0%

Timing
------

The worst core_clk path runs from the sample register through the byte
products of a MAC column, with the SS libraries, 5% derates, 10% on the SRAMs
and 26.7 ps of setup uncertainty::

   Startpoint: u_mac_array.sample[31]$_DFF_P_
   Endpoint: u_mac_array.g_column[1].u_column.imag_high_by_real[11]$_DFF_P_
                   782.64   data arrival time
           -26.70  862.20   clock uncertainty
           -48.69  813.51   library setup time
                    30.87   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-partition-1 (four columns)
     - place-partition-2 (five columns)
   * - Cells at synthesis
     - 10,559
     - 19,401
   * - Cells placed
     - 11,024
     - 19,990
   * - Worst core_clk setup
     - +32.6 ps
     - +30.9 ps
   * - Worst port_clk setup
     -
     - +695.9 ps
   * - Hold, ideal clocks
     - -8.7 ps
     - -8.7 ps
   * - Placed utilization
     - 51.1%
     - 50.3%
   * - Congestion overflow (trial global route)
     - 0
     - 0

The target of -44 ps or better is met. The layout check passed on the global
and the detailed placement, and the placed netlist was proved equal to the
RTL. Hold is left to the clock tree stage.

SLVT share
----------

The layout check now also counts the SLVT cells against the 25% limit of each
level. On this placement it read::

   CHECK PASS slvt: 1.7% of 19859 cells, limit 25%

A copy of the check with the limit set to 1% failed on the same database, as
it should::

   CHECK FAIL slvt: 1.7% of 19859 cells, limit 1%
