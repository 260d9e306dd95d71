signoff-partition-3
===================

The whole sign-off run of the partition on route-partition-3's layout
(commit b8ec61c)::

   signoff run signoff/bsr_partition.toml -j 4 --record

It took 39 minutes, beside other jobs. Every check passed but the mutants:

.. list-table::
   :header-rows: 1

   * - Group
     - Checks
     - Result
   * - Sources and testbench
     - lock, design, bench, coverage, size, structure
     - pass
   * - Netlists
     - equiv, rtl, gatesim
     - pass
   * - Timing
     - slack, electrical, clocks, corners, parasitics, sdc, constrained, exceptions, crossings
     - pass
   * - Layout
     - placement, routing, grid, macros, lvs, drc
     - pass
   * - Power
     - power, ir
     - pass
   * - Mutants
     - mutants
     - fail, 22 of 30 in all modules (bar 26), control draw passed

::

   PASS  clocks       18 of 18 items passed, 1534 s
   PASS  drc          3 of 3 items passed, 2140 s
   FAIL  mutants      1 of 2 items passed, 2327 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_rb_cycles=1344 synth_cells=19398 die_area_um2=8799.2 core_area_um2=8398.2 cell_area_um2=3541.1 wire_length_um=1.0097e+05 power_mw=28.428 period_ns=0.8889 setup_slack_ns=0.06661 hold_slack_ns=0.009999
   SIGNOFF FAIL bsr_partition (not signed off): 26 passed; failed: mutants

Setup slack is +66.6 ps and hold +10.0 ps over every mode and corner. The
clock slew at TT, which failed in signoff-partition-2, now passes, because
the SRAM clock pins hang on buffers of their own. The run wrote the
partition's rows of runs/signoff.csv.

Notes that the command printed, and what they leave out:

- LVS: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins, and the two SRAM masters were taken as their LEF pins.
- DRC ran on 36 of the die's 90 windows and left 15,843 markers in 12 rules
  that stock blocks break too, which it does not judge.
- Power and IR drop rest on the SRAMs' Liberty and the configured macro
  power, with ideal supplies on the 18 pin shapes of each rail on M6.
- Timing through the SRAMs is an estimate, because their views are
  typical only.

The mutant survivors are the eight of signoff-partition-2. They stand in
signoff/pending while the testbench is extended.
