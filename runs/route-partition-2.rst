route-partition-2
=================

The partition rebuilt from its floorplan on an outline sized for 54% routed
utilization, from the same netlist as route-partition-1. The command was::

   make bsr_partition-views-routed PNR_THREADS=4

It took 5 minutes 43 s on 4 threads, from the floorplan to the three routed
timing views. A second run after a change to the global-route script that
leaves the partition alone wrote the same DEF, byte for byte.

Cause and fix
-------------

route-partition-1 came to 52.9% routed utilization, short of the 54% target.
Its core had been sized with 12% growth from the scan netlist to the routed
layout, while it grew by 9.2% (3,310.9 um2 of scan cells to 3,615.5 um2
routed). The growth is now the measured 9%, which asks for 8,392 um2 of core.
At the old aspect of 1.12 the smaller partition made the top's row ends
12.3 um wide, over the 12 um channel limit, so the aspect went to 1.10.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-partition-1
     - route-partition-2
   * - Core
     - 87.534 x 98.010 um
     - 87.372 x 96.120 um
   * - Die
     - 89.694 x 100.170 um
     - 89.532 x 98.280 um
   * - Routed utilization, without fill
     - 52.9%
     - 53.8%
   * - Cells, routed
     - 23,070
     - 22,866
   * - Setup WNS, SS (flow, extracted)
     - +28.1 ps
     - +30.6 ps
   * - Hold WNS, SS / FF (every mode)
     - +26.8 / +8.7 ps
     - +33.5 / +10.0 ps
   * - Hold cells, share of cell area
     - 5.0%
     - 4.5% (2,607 cells, 161.8 um2)
   * - core_clk insertion and spread, SS
     - 197.9 ps, 50.3 ps
     - 206.7 ps, 52.1 ps
   * - port_clk insertion and spread, SS
     - 173.0 ps, 55 ps
     - 179.0 ps, 36.0 ps
   * - Router violations
     - 0
     - 0

The routed utilization is 0.2 points under the target. The partition's
clock insertion stays short of the 365 ps and 350 ps of the plan, and the
SRAM clock pins still arrive from 31 ps before to 16 ps after their input
registers at SS after the tree stage (``FLOW cts`` lines), not 40 ps ahead.

Not run here: the sign-off command, whose whole run on this layout is
recorded in signoff-partition-2.
