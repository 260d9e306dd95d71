release-1.3
===========

The release run of release 1.3, the 1.25 GHz grade. In a clean clone of the
repository at commit 383ff8f, with ``build`` linked to an empty folder::

   make PNR_THREADS=8 signoff SIGNOFF_ARGS=--release

synthesized both levels, laid them out to GDS, ran the sign-off command's
release run on the partition and on the top, and then every own check, in
56.5 minutes on 15 cores while other runs shared the machine. The final
DEFs of both levels equal those of run signoff-rel13-1 (SHA-256
``d30a6f61...`` for the partition and ``d7e8db48...`` for the top), so
every figure of that run's record stands for this one.

Both levels end in ``SIGNOFF PASS`` with nothing open::

   PASS  mutants      2 of 2 items passed, 730 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures at 800 ps: partition setup +37.7 ps at SS and hold
+0.6 ps at FF, top +23.1 and +1.7 ps; ``rb_cycles`` 1,344; mutants 28 of 30
and 19 of 20 in the partition, 27 of 30 and 19 of 20 at the top; static IR
drop 0.465% and 0.778%. Every own check passed::

   CHECK PASS utilization: 54.31% of 8274 um2 routed, 3570.7 um2 of cells and 922.9 um2 of macros, band 53.0% to 55.0%
   CHECK PASS slvt: 3.6% of 21617 cells, limit 25%
   CHECK PASS channels: 26 channels, 0 wider than 12.0 um
   CHECK PASS slvt: 1.9% of 28857 cells, limit 25%
   HOLD: 494 hold-fix cells, 35.5 um2, 1.00%
   HOLD: 789 hold-fix cells, 62.7 um2, 1.26%
   FLAT TIMING PASS func slow: setup WNS +21.6 ps TNS 0.0 ps 0 endpoints, hold WNS +8.2 ps TNS 0.0 ps 0 endpoints
   FLAT TIMING PASS func fast: setup WNS +161.7 ps TNS 0.0 ps 0 endpoints, hold WNS +0.6 ps TNS 0.0 ps 0 endpoints
   CLOCK LATENCY PASS func slow core_clk insertion: 386.8 ps, limit 595 ps
   CLOCK LATENCY PASS func slow core_clk skew: 33.8 ps, limit 100 ps
   power summary: energy per resource block 36.086 nJ is within 5% of 37.445 nJ (-3.63%)
   POWER SUMMARY PASS: 112.562 mW for the block, of which design-set 33.562 mW
   signoff: own check scan-flush passed
   signoff: own check scan-flush-top passed
   signoff: own check reset-check passed
   signoff: own check reset-check-netlist passed

The figures are those of the README's targets table and its comparison
with release-1.2. ``make handoff`` then built the hand-off views of both
levels from this build (see the README, section Hand-off), and the hold-fix
page, the timing summary and the layout pictures were written from it.

.. image:: ../doc/pictures/bsr_top_routed.png
   :width: 640
   :alt: routed top of release 1.3

Not run in this record: a timing run at 1.125 GHz on these layouts.
