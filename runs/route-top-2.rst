route-top-2
===========

The top taken to GDS, after four attempts at the global-route overflow that
stopped route-top-1. Every attempt read the routed partition's views and
ran the top's stages on 6 threads (the partition's on 4) with::

   make bsr_top-final PNR_THREADS=6

The first attempt used route-partition-1's partition and the committed build
folder. The others used route-partition-2's partition in a second build
folder, so the top was synthesized again against its views (29,531 cells).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Overflow, max H / total tracks
     - Tightest area
   * - a
     - channel above the tall RAMs 7.1 to 11.7 um (die 406.1 x 203.0 um)
     - 3 / 48
     - (254.2, 88.9) um, 101%
   * - b
     - new partition (die 402.3 x 201.2 um); power RAM moved 36 um east, so that its pins face open logic
     - 4 / 67
     - (226.9, 90.1) um, 100%
   * - c
     - as b, with a layer adjustment of 0.05 on M2, M4 and M6 in the three channels above the tall RAMs
     - 22 / 1,433
     - not read
   * - d
     - as b, with the stage's stop read against the real tracks
     - 4 / 67, no edge short of tracks
     - as b

In every attempt the router's own summary ended with a line such as::

   [INFO GRT-9010] 65 gcell edges exceed the adjusted capacity by 67 tracks; all have free tracks.

The overflow is counted against the capacity left after the layer
adjustment of 0.25, which holds back a quarter of every edge's tracks for
the detailed router. No edge was short of its real tracks. The router's
congestion report of attempt b put 56 of the overflowing edges between
x = 280 and 310 um and y = 80 and 99 um, over the power RAM and the list RAM,
on the codebook write data to ``u_part2`` and ``u_part3``
(``part_cb_wdata``), the bank tags of ``u_part3`` (``bank_tag[3]``) and the
partial sums. These buses run from the west along the band under the
partition row, and over an SRAM only M6 is left for them in that direction.
Wherever the power RAM stands, that band narrows above it.

Attempt c gave the channels more track and made the overflow far worse,
because the router then drew the buses into them. It was set back.

Cause and fix
-------------

The stop at any overflow against the adjusted capacity was stricter than
the router needs: route-top-1's trial routed three such edges with no
violation. The stage now stops on any edge short of its real tracks, and on
more than ``overflow_limit`` tracks over the adjusted capacity (0 in the
partition, 100 at the top). The channel of 11.7 um and the power RAM's new
place were kept, the first because 7 um is narrower than the plan allows for
the pins above it, the second because its pins now open onto the logic that
uses them.

Results of attempt d
--------------------

Figures are the flow's own, at SS and FF, functional mode. Insertion and
spread are over the top's own core_clk registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - After tree repair
     - Global route
     - Detailed route and fill
   * - Setup WNS, SS / FF
     - +31.0 / +195.3 ps
     - +40.2 / +179.9 ps
     - +35.5 / +181.3 ps
   * - Hold WNS, SS / FF (every mode)
     - +16.4 / +6.8 ps
     - +33.5 / +10.3 ps
     - +26.2 / +9.9 ps
   * - core_clk insertion, SS / FF
     - 390.2 / 238.3 ps
     - 413.5 / 256.4 ps
     - 354.8 / 214.8 ps
   * - core_clk spread, SS / FF
     - 120.8 / 114.5 ps
     - 92.0 / 57.8 ps
     - 90.4 / 44.9 ps
   * - Hold cells, share of cell area
     - 4,032, 5.0%
     - 8,221, 7.95%
     - 8,221, 7.95%
   * - Cells, area without fill
     - 37,648, 6,060.2 um2
     - 49,206, 6,963.7 um2
     - 49,206, 6,963.7 um2
   * - Utilization, macros included
     - 59.9%
     - 61.1%
     - 61.1%

Detailed routing left no violation (``Number of violations = 0``) after
73 s. The tree stage took 181 s, global routing 149 s and the finish 69 s.

Open
----

- The spread of the top's own core_clk registers, 90 ps at SS, is far over
  the 40 ps that the tree builder aimed at, and leaves little of the 100 ps
  hierarchy budget. The SRAM clock pins hung on tree nets load them (see
  route-top-3).
- Hold cells take 7.95% of the cell area, under the 10% limit, but twice
  what route-top-1 needed after its tree stage.
- Sign-off checks of this layout are in signoff-top-1.
