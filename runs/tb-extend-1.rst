tb-extend-1
===========

Sign-off's bench and mutant checks of the top with the three runs added to
the slice testbench in release 1.1, ``ahead_drops``, ``test_mode_low`` and
``test_mode_high``. Both checks ran on commit d420125, each into its own
folder::

   signoff run signoff/bsr_top.toml --only design,bench -j 4 --out <own folder>
   signoff run <copy> --only bench,coverage,mutants -j 4 --out <own folder>

The copy is ``signoff/bsr_top.toml`` without its two ``[[extra_bench]]``
tables, kept outside the repository and run from its root, so that the
testbench alone counts, as in a release run.

Cause
-----

On the RTL of release 1.1 the eight runs of release 1.0 catch 24 of 30
mutants over all modules (run tests-extra-3), below the bar of 26. Three
survivors can be seen at the ports: bit 14 of the increment of
``AHEAD_DROPPED`` 0 stuck at 1 (20), the test-mode bypass of partition 1's
port reset synchronizer stuck off (22) and the register port's test clock
mux with its functional select stuck at 1 (28). Until 1.1 the testbench was
locked, and benches beside it caught them outside sign-off's count.

Fix
---

The testbench, out of the lock for 1.1, gained three runs by added lines
alone (317 added, 0 deleted against release 1.0, commit bc12e7b).
``ahead_drops`` drops far-ahead banks on every port and reads each
``AHEAD_DROPPED`` back exactly. The test-mode runs drive every clock pin
from one 10 ns waveform and check that test mode takes out exactly the
cycles of the bypassed reset synchronizers, with ``cfg_clk`` and the port
clocks held low or high.

Results
-------

The bench check passed all eleven runs::

   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        19 of 19 items passed, 62 s

with 33.2 s of simulation together on a machine shared with other jobs.
Its reset item reads ``rst_core_n is low for 0.111 to 14.6% of a run``,
the largest share being that of the short test-mode runs.
The mutant check drew the same mutants as run tests-extra-3 and passed::

   PASS  coverage     3 of 3 items passed, 192 s
   PASS  bench        19 of 19 items passed, 195 s
   PASS  mutants      2 of 2 items passed, 799 s
           90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
           95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Each of the three survivors fails on the run written for it, in
``mutants/runs/N.log``::

   20, test=ahead_drops:    ERROR: AHEAD_DROPPED 0 is 16385, expected 1
   22, test=test_mode_low:  ERROR: rx1_tready after its port reset: test mode is 0 cycles ahead, expected 2
   28, test=test_mode_high: ERROR: reg_ack after the register port reset: no release within 200 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tests-extra-3)
     - After
   * - Top mutants over all modules
     - 24 of 30
     - 27 of 30
   * - Top mutants in control logic
     - 19 of 20
     - 19 of 20
   * - Lines and branches covered
     - 98.64% and 96.77%
     - 98.64% and 96.77%
   * - Runs, simulation together
     - 8, 23.5 s
     - 11, 32.4 s (33.2 s in the bench check)

``ahead_drops`` reads 3 in ``AHEAD_DROPPED`` 0 after three banks far ahead
from partition 0 while it is out of ``ENABLE``. The interface page does not
say whether such a bank counts as ahead or is returned uncounted, so the
run accepts 0 or 3 and checks only that the banks are returned.

The three runs pass on the RTL of release 1.0 too. A checkout of commit
bc12e7b, with the extended testbench and the new plusargs of
``designs/bsr_top.json`` copied in and not committed, ran the same bench
check into a folder of its own::

   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        19 of 19 items passed, 64 s

with 21.3 s of simulation together. ``ahead_drops`` read the same counts
there as on 1.1, 3 of 3 banks counted with partition 0 out included, and
both test-mode runs gave the same cycle counts: 10 against 8 for each port
reset, 22 against 4 for the core reset and 18 against 16 for the register
port reset, in functional mode and test mode. No finding of 1.0 follows.

A second bench check on commit d420125 gave 31.4 s of simulation, of
which the three new runs took 3.5 s. The three runs also passed in the
four-state simulator, through its make target with ``SIM_TESTS`` empty,
and the settle and
reset-order benches of ``make tests-extra``, which build this testbench,
passed all their 31 Verilator runs.

The new checks were also seen to fail on copies of the RTL with one
fault each, built outside the repository and run in Verilator::

   core reset delay 15 in every partition, test_mode_low:
     ERROR: every rx_tready after the core reset: test mode is 17 cycles ahead, expected 18
   rx_tready cleared on a port edge, test_mode_low:
     ERROR: rx0_tready did not fall at once on its reset in functional mode
   reg_ack left high after the request falls, test_mode_low:
     ERROR: reg_ack still high 2 cycles after the request fell in functional mode
   ahead rule before the stale rule, ahead_drops:
     ERROR: STALE_DROPPED 3 stays at 0, waiting for 1
   far banks of a partition out of ENABLE held, ahead_drops:
     ERROR: port 0 still sending 5000 cycles later

Not done:

* Sign-off's gate-level check did not run. Of ``make tests-extra`` only
  the Verilator runs of the settle and reset-order benches ran, and ``make
  tests-extra-mutants`` did not run.
* Survivors 3, 16, 24 and 94 stay, for the reasons on the verification
  page. No way was found to see any of them at the ports as the interface
  page defines them.
