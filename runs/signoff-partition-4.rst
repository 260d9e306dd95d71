signoff-partition-4
===================

The whole sign-off run of the partition on the layout of route-partition-3,
as written again with the frozen outline and the final grid script (commit
e2ba7eb), with the testbench that runs all eight tests at the partition
level (commit 099235a)::

   signoff run signoff/bsr_partition.toml -j 8 --record

It took 32 minutes and passed::

   PASS  crossings    9 of 9 items passed, 208 s
   PASS  slack        69 of 69 items passed, 736 s
   PASS  bench        12 of 12 items passed, 777 s
   PASS  clocks       18 of 18 items passed, 1405 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  gatesim      16 of 16 items passed, 1574 s
   PASS  drc          3 of 3 items passed, 1636 s
   PASS  mutants      2 of 2 items passed, 1882 s
   figures: bench_rb_cycles=1344 synth_cells=19398 die_area_um2=8799.2 core_area_um2=8398.2 cell_area_um2=3541.1 power_mw=28.428 period_ns=0.8889 setup_slack_ns=0.06661 hold_slack_ns=0.009999
   SIGNOFF PASS bsr_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The mutant check caught 28 of 30 over all modules (93.3%, bar 85%) and 19 of
20 in control logic (95%, bar 70%). Static IR drop is 0.81% (5.6 mV).
Setup slack is +66.6 ps and hold +10.0 ps over every mode and corner, as in
signoff-partition-3, whose layout this is. The run wrote the partition's
rows of runs/signoff.csv again.

As before, LVS traced metal and vias to the cells' pins with the SRAMs taken
as their LEF pins, DRC sampled 36 of 90 windows and did not judge the rules
that stock blocks break too, and timing through the SRAMs rests on their
typical-only views.
