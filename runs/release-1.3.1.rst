release-1.3.1
=============

The release run of release 1.3.1, the 1.25 GHz grade with the two mends of
the top's RTL. In a clean clone of the repository at commit 0522713, with
``build`` linked to an empty folder::

   make PNR_THREADS=8 signoff SIGNOFF_ARGS=--release

synthesized both levels, laid them out to GDS, ran the sign-off command's
release run on the partition and on the top, and then every own check, in
51.5 minutes on 15 cores. The final DEFs of both levels equal those of run
signoff-rel131-1 (SHA-256 ``53b9aab5...`` for the partition and
``2ca3efff...`` for the top), so every figure of that run stands for this
one. A first release run, in a clone that could not reach the locked
copies, reported the lock check as not applicable and was stopped before
the top's sign-off; it counts for nothing.

Both levels end in ``SIGNOFF PASS`` with nothing open::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 671 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1730 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures at 800 ps: partition setup +37.7 ps at SS and hold
+0.6 ps at FF, top +9.2 and +1.9 ps; ``rb_cycles`` 1,344; mutants 28 of 30
and 19 of 20 in the partition, 27 of 30 and 19 of 20 at the top; top
coverage 99.0% of lines and 97.4% of branches; static IR drop 0.465% and
0.778%. Every own check passed::

   CHECK PASS utilization: 54.31% of 8274 um2 routed, 3570.7 um2 of cells and 922.9 um2 of macros, band 53.0% to 55.0%
   CHECK PASS slvt: 3.6% of 21617 cells, limit 25%
   CHECK PASS channels: 26 channels, 0 wider than 12.0 um
   CHECK PASS slvt: 2.9% of 28730 cells, limit 25%
   HOLD: 494 hold-fix cells, 35.5 um2, 1.00%
   HOLD: 690 hold-fix cells, 56.7 um2, 1.13%
   FLAT TIMING PASS func slow: setup WNS +9.3 ps TNS 0.0 ps 0 endpoints, hold WNS +8.5 ps TNS 0.0 ps 0 endpoints
   FLAT TIMING PASS func fast: setup WNS +159.0 ps TNS 0.0 ps 0 endpoints, hold WNS +0.6 ps TNS 0.0 ps 0 endpoints
   CLOCK LATENCY PASS func slow core_clk insertion: 385.3 ps, limit 595 ps
   CLOCK LATENCY PASS func slow core_clk skew: 27.4 ps, limit 100 ps
   power summary: energy per resource block 36.269 nJ is within 5% of 37.445 nJ (-3.14%)
   signoff: own check scan-flush passed
   signoff: own check scan-flush-top passed
   signoff: own check reset-check passed
   signoff: own check reset-check-netlist passed

The figures are those of the README's targets table and its comparison
with release-1.3. ``make handoff`` then built the hand-off views of both
levels from this build, and the hold-fix page, the timing summary, the pin
map and the layout pictures were written from it.

.. image:: ../doc/pictures/bsr_top_routed.png
   :width: 640
   :alt: routed top of release 1.3.1

Not run in this record: a timing run at 1.125 GHz on these layouts.
