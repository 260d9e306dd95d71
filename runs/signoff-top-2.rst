signoff-top-2
=============

Sign-off's timing, clock, crossing and layout checks on route-top-3's
layout, with the top's crossings listed (commit 8c845a2 for the
configuration)::

   signoff run signoff/bsr_top.toml --only slack,electrical,clocks,crossings,placement,routing,grid -j 4 --out build/signoff-top5

It took 41 minutes beside the partition's whole run, and every check
passed::

   PASS  placement    4 of 4 items passed, 69 s
   PASS  grid         7 of 7 items passed, 406 s
   PASS  crossings    10 of 10 items passed, 665 s
           note: listed with a reason, and not verified: other/rst_core_n
   PASS  electrical   19 of 19 items passed, 935 s
   PASS  slack        69 of 69 items passed, 938 s
           note: timed by the project's Liberty views as given, not flat: bsr_partition
   PASS  routing      5 of 5 items passed, 957 s
   PASS  clocks       18 of 18 items passed, 1534 s
   figures: die_area_um2=80923 core_area_um2=78334 cell_area_um2=6520 wire_length_um=3.4981e+05 period_ns=0.8889 setup_slack_ns=0.093169 hold_slack_ns=0.006411

Setup slack is +93.2 ps and hold +6.4 ps over every mode and corner. The
partitions are timed through their views, not flat; the project's flat
timing of the same layouts is in flat-timing-1.
