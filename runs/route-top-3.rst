route-top-3
===========

The top taken to GDS on route-partition-3's views, with the SRAM clock pins
fed through buffers of their own as in the partition. The commands were::

   make bsr_partition-views-routed PNR_THREADS=4
   make bsr_top-final PNR_THREADS=6

The top was synthesized again against the new views (29,531 cells). Its tree
stage took 279 s, global routing 117 s, detailed routing 51 s and the finish
58 s. A second build from scratch after the partition's outline was frozen
in the settings (``core_size``) wrote the same DEF, netlist and tree-stage
DEF for both levels, byte for byte.

.. image:: ../doc/pictures/bsr_top_routed.png
   :width: 800
   :alt: routed top with its four partitions and six SRAMs

Results
-------

Figures are the flow's own, at SS and FF, functional mode, over the top's
own registers. Sign-off figures are in signoff-top-2 and signoff-top-3.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-2, final
     - route-top-3, after tree repair
     - route-top-3, final
   * - Setup WNS, SS / FF
     - +35.5 / +181.3 ps
     - +28.5 / +180.3 ps
     - +92.9 / +189.8 ps
   * - Hold WNS, SS / FF (every mode)
     - +26.2 / +9.9 ps
     - +15.9 / +8.4 ps
     - +32.9 / +10.2 ps
   * - core_clk insertion, SS / FF
     - 354.8 / 214.8 ps
     - 374.0 / 231.5 ps
     - 331.9 / 203.6 ps
   * - core_clk spread, SS / FF
     - 90.4 / 44.9 ps
     - 49.3 / 49.8 ps
     - 55.6 / 47.8 ps
   * - core_clk at the partition pins, SS
     - 
     - 206.0 to 209.6 ps
     -
   * - Hold cells, share of cell area
     - 8,221, 7.95%
     - 2,076, 2.5%
     - 6,017, 5.66%
   * - Cells, area without fill
     - 49,206, 6,963.7 um2
     - 37,159, 6,035.2 um2
     - 47,131, 6,765.5 um2
   * - Global-route overflow, adjusted / real
     - 67 / 0
     -
     - 6 / 0
   * - Router violations
     - 0
     -
     - 0

The SRAM clock pins lead their input registers by 36.9 to 40.1 ps at SS and
by 23 to 41 ps at FF after the tree stage. In route-top-2 they arrived from
57 ps before to 35 ps after. Taking the SRAMs' 25 fF pins off the register
tree also halved the spread of the top's registers, and with it the hold
cells and the setup lost to skew.

The builder reported the core_clk tree as::

   [INFO CTS-0901]  Latency 208.5 - 389.8 ps, skew 181.3 ps, largest slew at a register 44.7 ps, wire 12172 um

where 208.5 ps is the partition pins, whose registers lie a further 205 ps
(SS) inside.

Open
----

- Hold repair leaves about 6,000 hold cells at the top, of which the
  hold-fix check finds about 1,500 needed in some mode and corner. The
  margin of 10 ps on global-route estimates over-repairs.
- The routed stages do not report the SRAM lead; the figures above are the
  tree stage's.
