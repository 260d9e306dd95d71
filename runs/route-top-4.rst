route-top-4
===========

The top rebuilt from its power grid with the two grid fixes that
signoff-top-3 called for, on the same partition and netlist as route-top-3
(commit e2ba7eb)::

   make bsr_partition-views-routed PNR_THREADS=4
   make bsr_top-final PNR_THREADS=6

The change to the grid script rebuilt the partition as well. Its DEF came out
the same as before, byte for byte. The top's tree stage took 347 s, global
routing 156 s, detailed routing 84 s and the finish 88 s.

Changes
-------

- The list RAM (``fakeram_32x46``) has a macro grid with M5 straps of its own
  (0.12 um, a pair every 1.08 um), joined to its M4 supply pins and up to the
  M6 straps. The DEF now holds 70 M4 to M5 cut arrays over it, where there
  were 14.
- The core grid's M6 to M7 cuts use a pitch of 78 nm. The design now holds
  one V6 array type, with cuts 46 nm apart, where the core grid's own had
  34 nm.

Results
-------

Figures are the flow's own at SS and FF, functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-3
     - route-top-4
   * - Setup WNS, SS / FF
     - +92.9 / +189.8 ps
     - +55.1 / +187.4 ps
   * - Hold WNS, SS / FF (every mode)
     - +32.9 / +10.2 ps
     - +33.2 / +8.4 ps
   * - core_clk insertion and spread, SS
     - 331.9 ps, 55.6 ps
     - 338.4 ps, 51.5 ps
   * - SRAM clock lead at SS, tree stage
     - 36.9 to 40.1 ps
     - 36.5 to 40.0 ps
   * - Hold cells, share of cell area
     - 5.66%
     - 5.66% (5.87% by the hold-fix check)
   * - Cells, area without fill
     - 47,131, 6,765.5 um2
     - 47,421, 6,839.6 um2
   * - Global-route overflow, adjusted / real
     - 6 / 0
     - 10 / 0
   * - Router violations
     - 0
     - 0

The new grid moved the placement, so the worst setup path changed and lost
38 ps of its margin. The layout check of the routed top passes (26
channels within 12 um, SLVT 5.3%, scan enable to every SE pin), and the
hold-fix check gives 5.87% of the standard-cell area. Sign-off of this
layout is in signoff-top-4.
