signoff-top-1
=============

Sign-off's timing, crossing, placement, macro and level checks on
route-top-2's layout, the first routed top, read with the routed partition's
views::

   signoff run signoff/bsr_top.toml --only slack,electrical,crossings,levels,placement,macros -j 4 --out build/signoff-top4

It took 13 minutes::

   PASS  placement    4 of 4 items passed, 69 s
   FAIL  crossings    3 of 4 items passed, 535 s
           fail unlisted/func: 94 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous) to u_cfg_reset.stage2 (cfg_clk), ...
   PASS  macros       19 of 19 items passed, 645 s
   PASS  electrical   19 of 19 items passed, 801 s
   PASS  slack        69 of 69 items passed, 803 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bsr_partition: build/signoff/bsr_partition/report.json says FAIL
   figures: die_area_um2=80923 core_area_um2=78334 cell_area_um2=6718.2 period_ns=0.8889 setup_slack_ns=0.030454 hold_slack_ns=0.010236

With the routed views, the clock slew and pulse-width misses at the
partitions' core_clk pins and the hold misses on the scan inputs into the
partitions, which route-top-1's trial showed against the placed views, are
gone: setup +30.5 ps and hold +10.2 ps over every mode and corner.

Causes and fixes
----------------

- crossings: the top's configuration listed none. The register port's
  toggles and up levels are now synchronizers, its held request and read
  data are qualified by them, its resets are listed, and the raw resets into
  the partitions rest on the partition's own sign-off.
- levels: the partition's last whole run (signoff-partition-2) had failed.
  The top passes this check only once the partition's report does.
