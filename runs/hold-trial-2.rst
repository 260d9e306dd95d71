hold-trial-1 and hold-trial-2
=============================

Two trials of the top's layout from the placed top of run signoff-power-1,
with the routed partition of that run, to bring the top's hold-fix cells
back towards release 1.0. Each ran the flow's own stage scripts at 8
threads in a build folder of its own, from the scan stitch on.

The hold-path report of run signoff-power-1, extended to class each hold
cell by the clock branches at the ends of its worst path, gave:

.. code-block:: text

   HOLD: Class                          Branches               Scene        Cells Capture late
   HOLD: port to partition pin          from a port            func FF        545            -
   HOLD: port to register               from a port            func FF         76            -
   HOLD: SRAM inputs                    to a sram              func FF         37          5.3
   HOLD: scan shift (to an SI pin)      ungated to ungated     func FF         28         33.3
   HOLD: scan shift (to an SI pin)      ungated to gated       func FF        171         34.9
   HOLD: scan shift (to an SI pin)      gated to ungated       func FF         71         28.8
   HOLD: scan shift (to an SI pin)      gate to another gate   func FF        310         33.3
   HOLD: register to register           ungated to gated       func FF         49         32.3
   HOLD: register to register           gate to another gate   func FF         69         42.2

At FF the 96 gates' registers clock within 1 to 8 ps of each other under
one gate, but from 211 to 232 ps from gate to gate (ungated registers 215
to 228 ps). The chains were stitched by location alone.

hold-trial-1 stitched the top's chains one gate's registers at a time
(commit 89ae56e). At global route the top needed 698 hold cells, against
1,216 at the same stage of signoff-power-1: 30 on shift paths, 8 register
to register, 20 at SRAM inputs, 536 port to partition pin and 104 port to
register. The SRAM clocks led by only 19 to 31 ps at FF behind their
gates.

hold-trial-2 also kept the SRAM clocks' lead at 28 ps or more at FF
(commit 2120915), and was routed to GDS. Its layout is the one that
``make signoff-layout PNR_THREADS=8`` then built on main: the final DEF of
the top is identical. Sign-off's timing checks
(``signoff run signoff/bsr_top.toml --only timing,clocks``) passed on it,
with setup +72.7 ps and hold +1.6 ps.

.. list-table:: Top hold-fix cells by class
   :header-rows: 1

   * - Class
     - signoff-power-1
     - hold-trial-2
   * - Port to partition pin
     - 545
     - 537
   * - Port to register
     - 79
     - 118
   * - SRAM inputs
     - 37
     - 0
   * - Scan shift
     - 581
     - 30
   * - Register to register
     - 118
     - 17
   * - All
     - 1,360
     - 702

The SRAM leads of hold-trial-2 are 38 to 50 ps at SS and 30 to 39 ps at FF.
The flow's setup estimate at SS fell from +82.1 to +47.2 ps at global route,
and sign-off read +72.7 ps on the routed top.

Not reached: release 1.0's 628 cells. The port classes hold 655 cells, and
the hold-fix page says why they are needed. The air-time inputs took 112
cells against 74 in signoff-power-1, because the register nearest the mean
arrival, which their budget counts from, moved with the new tree.
