signoff-top-4
=============

The whole sign-off run of the top on route-top-4's layout, after the
partition's own run had passed on the partition's final GDS
(signoff-partition-4), with commit d3fb47e::

   signoff run signoff/bsr_top.toml -j 12 --record

It took 46 minutes and passed::

   PASS  crossings    10 of 10 items passed, 675 s
   PASS  slack        69 of 69 items passed, 610 s
   PASS  lvs          7 of 7 items passed, 953 s
   PASS  routing      5 of 5 items passed, 1663 s
   PASS  clocks       18 of 18 items passed, 1714 s
   PASS  gatesim      16 of 16 items passed, 1862 s
   PASS  ir           2 of 2 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 2771 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: bench_rb_cycles=1344 synth_cells=29682 die_area_um2=80923 core_area_um2=78334 cell_area_um2=6594.1 wire_length_um=3.5208e+05 power_mw=175.57 period_ns=0.8889 setup_slack_ns=0.057051 hold_slack_ns=0.005559
   SIGNOFF PASS bsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Against signoff-top-3
   :header-rows: 1

   * - Figure
     - signoff-top-3
     - signoff-top-4
   * - Verdict
     - FAIL (ir, drc, levels)
     - PASS
   * - Setup and hold slack over every mode and corner
     - +93.2 / +6.4 ps
     - +57.1 / +5.6 ps
   * - Static IR drop, VDD / VSS
     - 2.89% / 2.57% (limit 2%)
     - 1.70% / 1.54%, 11.9 mV at the list RAM
   * - V6 spacing markers
     - 27,398
     - 0
   * - Mutants, all / control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Power
     - 61.7 mW, top alone
     - 175.6 mW, with the partitions' own runs

The level check read the partition's report as PASS on the GDS that the top
names. The run wrote the top's rows of runs/signoff.csv again.

What the run leaves out, by its own notes: DRC ran on 173 of the die's 861
windows and left 75,460 markers in 15 rules that stock blocks break too; LVS
traced metal and vias to the cells' pins with the SRAMs taken as their LEF
pins; paths through the SRAMs are estimates on typical-only views; the
partitions are timed through their views here, and flat in flat-timing-2;
IR drop is static with ideal supplies on the 41 M7 pin shapes of each rail.
