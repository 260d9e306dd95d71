route-partition-3
=================

The partition rebuilt with each SRAM clock pin fed through buffers of its
own, so that the pins lead their input registers by about 40 ps. Same
netlist and outline as route-partition-2. The command was::

   make bsr_partition-views-routed PNR_THREADS=4

It took about 6 minutes on 4 threads, 151 s of it in the tree stage.

Cause
-----

In route-partition-2 the five SRAM clock pins arrived between 31 ps before
and 16 ps after their input registers at SS, and sign-off's clock check
failed at TT (signoff-partition-2)::

   fail slew/func/TT: 85.542 ps (at most 60), u_grid_banks.read_data_q[113]$_DFF_P_/CLK; 17 of 5135 pins over

An SRAM clock pin loads about 25 fF, as much as 40 to 50 register clock
pins. Hung straight on a tree net, it slowed that net and every register on
it, the SRAM's own input registers among them, and its edge broke the slew
limit at the registers beside it. The tree's levels lie about 40 ps apart,
so no tree net within reach arrived at the wanted time anyway.

Fix
---

Each SRAM clock pin now gets a buffer beside it, fed by a tap buffer of the
tree's smallest size at the driver of a tree net within reach. The only new
load on any tree net is one buffer input. The tree stage tries every tree
net that arrives ahead of the target with each cell of
``macro_clock_buffers``, from the fastest to the slowest, and keeps the
pair whose lead comes nearest to 40 ps at SS. Both buffers are then kept
from repair. The stage stops if no tree net within reach arrives early
enough, which was seen with a trial reach of 1 um::

   FLOW-ERROR cts: no tree net within 1 um of .../wclk arrives ahead of 134.9 ps

Results
-------

.. list-table:: SRAM clock lead at SS after the tree stage (flow estimate)
   :header-rows: 1

   * - Pin
     - Arrival
     - Input registers
     - Lead
   * - bank 0 ``wclk``
     - 147.8 ps
     - 183.0 ps
     - 35.2 ps
   * - bank 0 ``rclk``
     - 182.8 ps
     - 220.7 ps
     - 37.9 ps
   * - bank 1 ``wclk``
     - 141.1 ps
     - 183.0 ps
     - 41.9 ps
   * - bank 1 ``rclk``
     - 181.4 ps
     - 220.7 ps
     - 39.3 ps
   * - codebook ``clk``
     - 186.9 ps
     - 223.6 ps
     - 36.7 ps

At FF the leads are 17 to 24 ps. A scratch measurement on the extracted
routed layout of a trial of this change gave 36.8 to 43.5 ps at SS. The
routed stages do not report the lead.

.. list-table:: Routed partition, flow figures
   :header-rows: 1

   * - Figure
     - route-partition-2
     - route-partition-3
   * - Setup WNS, SS / FF
     - +30.6 / +234.1 ps
     - +60.8 / +247.2 ps
   * - Hold WNS, SS / FF (every mode)
     - +33.5 / +10.0 ps
     - +32.7 / +10.3 ps
   * - Hold cells, share of cell area
     - 2,607, 4.50%
     - 2,155, 3.68%
   * - core_clk insertion and spread, SS
     - 206.7 ps, 52.1 ps
     - 205.1 ps, 48.8 ps
   * - port_clk insertion and spread, SS
     - 179.0 ps, 36.0 ps
     - 178.0 ps, 6.4 ps
   * - Cells, utilization without fill
     - 22,866, 53.8%
     - 22,426, 53.6%
   * - Router violations
     - 0
     - 0

Setup gained 30 ps because the SRAM read paths start earlier. Utilization
fell 0.2 points with the hold cells, to 0.4 points under the target. The
architecture expects the lead to meet the SRAM input hold without buffers,
but the SRAM view asks for 55 ps of hold, more than the lead at FF, so
hold cells remain on those inputs.

Sign-off of this layout is in signoff-partition-3.
