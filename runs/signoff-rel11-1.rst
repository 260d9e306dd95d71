signoff-rel11-1
===============

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in the
working copy at commit 19e5f38, on 15 cores, after ``make signoff-layout
PNR_THREADS=8`` had built both levels there from synthesis. It is the first
whole run with the top's scan chains ordered by clock gate, the SRAM clock
lead kept at FF and the testbench's eleven runs, and it renews
``runs/signoff.csv``. The sign-off and the own checks took 70 minutes.

Both levels end in ``SIGNOFF PASS``::

   SIGNOFF PASS bsr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutant check, which failed at 24 of 30 in run signoff-power-1,
now catches 27 of 30 over all modules and 19 of 20 in control logic from
the testbench alone, with the same draw. The partition catches 28 of 30
and 19 of 20. Every own check passed: check-final, hold-fix area, flat
timing, clock latency, both scan flushes, both reset checks, and the
reports.

The partition's layout is identical to that of signoff-power-1 (its final
DEF and views compare equal), and so is its sign-off. The top's final DEF
is identical to that of trial hold-trial-2.

.. list-table:: Against signoff-power-1
   :header-rows: 1

   * - Figure
     - signoff-power-1
     - signoff-rel11-1
   * - Top hold-fix cells
     - 1,360 (2.26%)
     - 702 (1.23%)
   * - Top placed cells
     - 29,074
     - 28,533
   * - Setup and hold slack, top, sign-off
     - +77.9 / +1.6 ps
     - +72.7 / +1.6 ps
   * - Flat setup and hold slack
     - +41.7 / +0.6 ps
     - +41.7 / +0.6 ps
   * - ``core_clk`` insertion and skew over both levels, SS
     - 403.4 and 46.5 ps
     - 402.5 and 41.0 ps
   * - Design-set power, block
     - 31.346 mW
     - 31.343 mW
   * - IR drop, top
     - 0.729%
     - 0.701%
   * - SLVT share, top
     - 3.3%
     - 4.2%
   * - Top mutants, testbench alone
     - 24 of 30, 19 of 20
     - 27 of 30, 19 of 20

Some lines of the top's hold-path report::

   HOLD: port to partition pin             537    536      1     47.9    532    537     47.9       280       5.2
   HOLD: port to register                  118    117      1      9.9     88    116      9.8       177       4.5
   HOLD: scan shift (to an SI pin)          30     30      0      2.1     25     25      1.8      8124       2.1
   HOLD: register to register               17     17      0      1.0     12     12      0.7      7102       1.3
   HOLD: all classes                       702    700      2     61.0    657    690     60.2     17651       1.3

Not run in this record: the hand-off views and the pages written from
them, which come from the release run.
