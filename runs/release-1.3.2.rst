release-1.3.2
=============

The release run of release 1.3.2, the 1.25 GHz grade with the register
port's mend. In a clean clone of the repository at commit 01265bc, with
``build`` empty::

   make PNR_THREADS=8 signoff SIGNOFF_ARGS=--release

synthesized both levels, laid them out to GDS, ran the sign-off command's
release run on the partition and on the top, and then every own check, in
49.8 minutes on 15 cores. The partition's final DEF equals release 1.3.1's
(SHA-256 ``53b9aab5...``). The top's (``0863aa4d...``) equals that of run
top-slack-5, laid out from the same RTL in the working tree.

Two earlier release runs count for nothing. The first, at commit 91a61fb,
was stopped after a partial run showed that the top's wire length had moved
2.0% from runs/signoff.csv, which the record check would refuse (run
signoff-rec132 renewed the file at 4b53a28). The second, at 4b53a28, ended
with the top in ``SIGNOFF FAIL`` on the design check alone, because the
testbench then had thirteen runs and sign-off takes twelve at most::

   FAIL  design       13 of 14 items passed, 54 s
           fail bench/runs: 13 runs (at most 12)

Its other 29 checks of the top passed, among them drc, mutants and record,
on the same layouts. Commit 03b4dd7 joined ``codebook_reset`` and
``register_reset`` into one sign-off run.

This run ended in ``SIGNOFF PASS`` on both levels with nothing open::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 649 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        20 of 20 items passed, 660 s
   PASS  mutants      2 of 2 items passed, 1710 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sign-off's figures at 800 ps: partition setup +37.7 ps at SS and hold
+0.6 ps at FF, top +21.8 and +1.9 ps; ``rb_cycles`` 1,344; mutants 28 of 30
and 19 of 20 in the partition, 27 of 30 and 19 of 20 at the top, with the
survivors of 1.3.1; top coverage 99.0% of lines and 97.4% of branches;
static IR drop 0.465% and 0.778%; block power 112.61 mW. Every own check
passed::

   CHECK PASS utilization: 54.31% of 8274 um2 routed, 3570.7 um2 of cells and 922.9 um2 of macros, band 53.0% to 55.0%
   CHECK PASS slvt: 3.6% of 21617 cells, limit 25%
   CHECK PASS channels: 26 channels, 0 wider than 12.0 um
   CHECK PASS slvt: 5.6% of 28818 cells, limit 25%
   HOLD: 494 hold-fix cells, 35.5 um2, 1.00%
   HOLD: 772 hold-fix cells, 63.9 um2, 1.28%
   FLAT TIMING PASS func slow: setup WNS +13.7 ps TNS 0.0 ps 0 endpoints, hold WNS +8.5 ps TNS 0.0 ps 0 endpoints
   FLAT TIMING PASS func fast: setup WNS +154.5 ps TNS 0.0 ps 0 endpoints, hold WNS +0.6 ps TNS 0.0 ps 0 endpoints
   CLOCK LATENCY PASS func slow core_clk insertion: 391.2 ps, limit 595 ps
   CLOCK LATENCY PASS func slow core_clk skew: 37.8 ps, limit 100 ps
   power summary: energy per resource block 36.141 nJ is within 5% of 37.445 nJ (-3.48%)
   signoff: own check scan-flush passed
   signoff: own check scan-flush-top passed
   signoff: own check reset-check passed
   signoff: own check reset-check-netlist passed

.. list-table:: The top, release-1.3.1 against release-1.3.2
   :header-rows: 1

   * - Figure
     - release-1.3.1
     - release-1.3.2
   * - Setup at SS and hold at FF, sign-off
     - +9.2 and +1.9 ps
     - +21.8 and +1.9 ps
   * - Placed cells and hold-fix cells
     - 28,756 and 690
     - 28,844 and 772
   * - SLVT share
     - 2.9%
     - 5.6%
   * - ``core_clk`` insertion and skew over both levels, SS
     - 385.3 and 27.4 ps
     - 391.2 and 37.8 ps
   * - Energy per RB
     - 36.269 nJ
     - 36.141 nJ

The top's layout moved with one flop of RTL. Its worst setup path is still
an ``air_time`` input (``air_time[57]``). The rise in hold-fix cells, SLVT
share and skew was not looked into. The figures are those of the README's
targets table and its comparison with release-1.3.1. ``make handoff`` then
built the hand-off views of both levels from this build (run
handoff-1.3.2), and the hold-fix page, the timing summary, the pin map and
the layout pictures were written from it.

.. image:: ../doc/pictures/bsr_top_routed.png
   :width: 640
   :alt: routed top of release 1.3.2

Not run in this record: a timing run at 1.125 GHz on these layouts.
