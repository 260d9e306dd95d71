signoff-partition-1
===================

The first whole sign-off run of the partition, on route-partition-1's
layout (commit f272ebf, the last of the previous pass)::

   signoff run signoff/bsr_partition.toml -j 4

It took 27 minutes. The layout checks passed and the function checks could
not run::

   PASS  placement    4 of 4 items passed, 30 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  lvs          7 of 7 items passed, 174 s
   ERROR bench        0 of 1 items passed, 208 s
           error run: the bench does not build: %Error-MODMISSING: rtl/mem/bsr_ram_32x46.sv:11:3: Cannot find file containing module: 'fakeram_32x46' (a macro needs its [[macro]] entry, ...)
   FAIL  crossings    3 of 4 items passed, 601 s
           fail unlisted/func: 164 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_core_reset.stage2 (core_clk), ...
   PASS  electrical   19 of 19 items passed, 941 s
   PASS  slack        69 of 69 items passed, 946 s
   PASS  drc          3 of 3 items passed, 1620 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for bsr_partition: run once with --record, and commit it
   SIGNOFF FAIL bsr_partition (not signed off): 20 passed; failed: bench, coverage, mutants, gatesim, crossings, power, ir, record

Setup slack was +34.4 ps and hold +8.2 ps over every mode and corner.

Causes and fixes
----------------

- bench, coverage, mutants, gatesim, power and ir: the partition's
  testbench is the slice's, whose top SRAMs had models only in the top's
  configuration. The partition's configuration now lists them too.
- crossings: the partition's configuration listed none. Its crossings are
  now listed with their schemes and reasons: the bank handshake and error
  toggles as synchronizers, the bank tags as data qualified by the port
  toggle, the two resets, and ``rx_tready``, which the raw port reset
  clears directly. That last one is taken on its reason, because its D
  input stays low under the synchronized reset for two port cycles after
  the raw reset is released.
- record: runs/signoff.csv is written by the next run with ``--record``.
