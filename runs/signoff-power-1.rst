signoff-power-1
===============

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a
working copy at commit a56a935, on 15 cores, after the layouts of both levels
had been built at that commit. It is the first whole run with the SRAM clock
gates and the register clock gates, and it renews ``runs/signoff.csv``. The
sign-off and the own checks took 72 minutes.

Sign-off
--------

The partition ends in ``SIGNOFF PASS``. The top passes every check but
``mutants``, which catches 24 of the 30 mutants drawn over all modules
against a bar of 26, and 19 of 20 in control logic::

   SIGNOFF PASS bsr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  mutants      1 of 2 items passed, 2648 s
   SIGNOFF FAIL bsr_top (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The draw comes from the text of the RTL, and the new gates moved it. The six
survivors of the top and what became of each are on the verification page
(section Mutants). Two of them, the grid read gate of ``u_part0`` held open
and the section queue's SRAM enable without its reset, change only SRAM pins
while the SRAM is idle. Sign-off replaces such a mutant when its proof shows
that no output changes, but both proofs ran into the 20 s CPU limit and
wrote nothing, so both count as survivors.

Every own check passed: check-final, hold-fix area, flat timing, clock
latency, both scan flushes, both reset checks, and the reports.

Figures
-------

.. list-table:: Against release-1
   :header-rows: 1

   * - Figure
     - release-1
     - signoff-power-1
   * - Design-set power, four partitions and the top, TT
     - 95.954 mW
     - 31.346 mW (-67.3%)
   * - Design-set power, partition
     - 16.343 mW
     - 6.105 mW
   * - Design-set power, top's own
     - 30.581 mW
     - 6.928 mW
   * - ``power_mw``, partition and top
     - 28.343 and 174.954 mW
     - 18.105 and 110.346 mW
   * - Placed cells, four partitions and the top
     - 119,720
     - 112,622 (20,887 a partition, 29,074 top)
   * - Setup and hold slack, partition, sign-off
     - +39.9 / +0.6 ps
     - +41.8 / +0.6 ps
   * - Setup and hold slack, top, sign-off
     - +30.7 / +2.2 ps
     - +77.9 / +1.6 ps
   * - Flat setup and hold slack
     - +28.3 / +0.6 ps
     - +41.7 / +0.6 ps
   * - ``core_clk`` insertion and skew over both levels, SS
     - 374.1 and 31.9 ps
     - 403.4 and 46.5 ps
   * - Hold-fix cells, partition and top
     - 342 (0.75%) and 628 (0.93%)
     - 181 (0.48%) and 1,360 (2.26%)
   * - Partition utilization, routed
     - 54.27%
     - 54.13%
   * - SLVT share, partition and top
     - 2.1% and 3.8%
     - 4.7% and 3.3%
   * - IR drop, partition and top
     - 0.655% and 1.700%
     - 0.390% and 0.729%

Some lines of the power summary (``build/reports/power_summary.txt``)::

   Block: Design-set power                                 31.346
   Block: SRAM clock pins                                   4.304
   Block: Registers, internal and switching                13.859
   Block: Clock tree                                        5.683
   Block: Other logic                                       4.950

The die areas are those of release-1: the partition's cells hardly changed
(21,081 to 20,887), so its outline stays at 54% utilization, and the top's
outline follows from it.

Hand-off
--------

``make -j 4 handoff`` then built the views of both levels from this run in
8 minutes. All 36 read-backs of the stand-alone constraints lay within
0.5 ps of sign-off's slack::

   SDC READBACK PASS: 36 comparisons within 0.5 ps of sign-off; table in build/handoff/checks/sdc_readback.tsv

The timing summary, the hold-fix page, the pin map and the pictures were
written again from this run, and the scan enable window was measured again
(353.6 to 8,396.4 ps at SS) once its script set aside the SRAM clock gates.

Not run
-------

No release run was made, because the top's mutant check fails.
