signoff-partition-2
===================

The whole sign-off run of the partition on route-partition-2's layout, with
the configuration of commit fd7e5c1 (top SRAM models, crossings)::

   signoff run signoff/bsr_partition.toml -j 4 --record

It took 42 minutes, 39 of them until DRC ended, while the top was laid out
beside it. Every layout, timing and function check passed but two::

   PASS  crossings    9 of 9 items passed, 1120 s
   PASS  bench        5 of 5 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  gatesim      2 of 2 items passed, 1453 s
   PASS  coverage     3 of 3 items passed, 1529 s
   FAIL  clocks       15 of 18 items passed, 1845 s
           fail slew/func/TT: 85.542 ps (at most 60), u_grid_banks.read_data_q[113]$_DFF_P_/CLK; 17 of 5135 pins over
   PASS  drc          3 of 3 items passed, 2338 s
   FAIL  mutants      1 of 2 items passed, 2513 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_rb_cycles=1344 synth_cells=19398 die_area_um2=8799.2 core_area_um2=8398.2 cell_area_um2=3563.2 power_mw=28.382 setup_slack_ns=0.037207 hold_slack_ns=0.009716
   SIGNOFF FAIL bsr_partition (not signed off): 25 passed; failed: mutants, clocks

The run wrote the partition's rows of runs/signoff.csv.

Causes and fixes
----------------

- clocks: the 17 registers over the slew limit share a tree net with an
  SRAM read clock pin, whose 25 fF slowed that net's edge. Each SRAM clock
  pin now has a buffer of its own (route-partition-3).
- mutants: the partition's draw differs from the top's, and eight of its
  mutants survive the slice testbench: two error-event synchronizers, three
  reset conditions, a zero-mantissa compare of one decompressor lane, the
  ingress clock-gate enable and the end of a discarded packet. The
  testbench is being extended. The design and the draw stay as they are.
- DRC ran on 36 of the die's 90 windows, as the command samples them, and
  left 16,047 markers in 13 rules that stock blocks break too, which it does
  not judge.
