tests-extra-3
=============

Sign-off's mutant check on the RTL of release 1.1, and the benches beside
the testbench again with a bench and a run added for its survivors. The
sign-off checks ran on commit 835399f, each into its own folder::

   signoff run signoff/bsr_top.toml --only bench,coverage,mutants -j 3 --out <own folder>
   signoff run signoff/bsr_partition.toml --only bench,mutants -j 3 --out <own folder>

The benches ran at commit 86fb713 from an empty ``build/tests-extra`` with
three threads::

   make tests-extra EXTRA_THREADS=3
   make tests-extra-mutants EXTRA_THREADS=3

Cause
-----

The clock gates of release 1.1 changed the text of the top's RTL, and the
mutant draw follows that text. On the RTL of commit 835399f the top's check
fails the bar over all modules::

   PASS  coverage     3 of 3 items passed, 174 s
   PASS  bench        16 of 16 items passed, 232 s
   FAIL  mutants      1 of 2 items passed, 1001 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control logic passes with 19 of 20. Coverage gives 98.64% of lines and
96.77% of branches. The partition passes both bars with 28 of 30 and 19 of
20, with the three survivors of release 1.0.

The top has seven survivors. Bit 14 of the increment of ``AHEAD_DROPPED`` 0
stuck at 1 (20) survives because the testbench drops ahead banks only on
ports 1 and 2. The functional select of the register port's test clock mux
stuck at 1 (28) gives the register clock as the OR of ``cfg_clk`` and
``core_clk`` in test mode, and every bench held ``cfg_clk`` low there. The
test-mode bypass of a port reset synchronizer (22) was caught by
``test_reset_tb`` already, and the ingress ready (3) is listed since
release 1.0. The read clock gate of grid bank 1 held open (24), the queue
SRAM enable without its reset (16) and the ``power_avg`` pass that loads
``pass_rb`` a cycle late (94) change no output, as the verification page
explains.

Fix
---

``ahead_drop_tb`` drops one to four ahead banks on ports 0 to 3 and reads
every per-port counter through the register port. ``test_reset_tb`` has a
second run, ``+idle_clocks=high``, which holds ``cfg_clk`` and the port
clocks high in test mode. The mutant script now takes one pass of a
generate loop in an instance path, so that survivors 20 and 24 are applied
only in partition 0's counter and in bank 1, where sign-off drew them.
``make tests-extra-mutants`` checks 17 mutants and faults, 8 of them new.

Results
-------

``make tests-extra`` passed all 84 runs in 383 s. ``make
tests-extra-mutants`` passed all 17 checks in 1,034 s::

   tests-extra-mutant: PASS, ahead_increment_bit14 on ahead_drop caught by 1 of 1 runs
   tests-extra-mutant: PASS, ahead_gate_no_increment on ahead_drop caught by 1 of 1 runs
   tests-extra-mutant: PASS, cfg_mux_select_high on test_reset caught by 1 of 2 runs
   tests-extra-mutant: PASS, port_mux_select_high on test_reset caught by 1 of 2 runs
   tests-extra-mutant: PASS, grid_read_gate_open on settle survives every run, as the verification page lists
   tests-extra-mutant: PASS, grid_read_gate_closed in u_grid_banks.g_bank[1].u_regfile.u_read_gate on partition_settle caught by 8 of 8 runs
   tests-extra-mutant: PASS, queue_enable_reset_lost on settle survives every run, as the verification page lists

The new bench fails on survivor 20 with::

   [3318000] ERROR: AHEAD_DROPPED 0 after the drops reads 0x00004001, expected 0x00000001

and the run with the idle clocks high fails on survivor 28 with::

   [10665000] ERROR: reg_ack after the register port reset: no release within 200 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Sign-off mutants, top
     - 27 of 30 and 18 of 20 (release 1.0)
     - 24 of 30 and 19 of 20
   * - Sign-off mutants, partition
     - 28 of 30 and 19 of 20 (release 1.0)
     - 28 of 30 and 19 of 20
   * - Top survivors that a bench beside the testbench catches
     - 1 of 5 (tests-extra-2)
     - 3 of 7
   * - Runs of ``make tests-extra``
     - 80 (tests-extra-2)
     - 84
   * - Mutant checks of ``make tests-extra-mutants``
     - 9 (tests-extra-2)
     - 17

Probes that are not part of the project were run by hand. The read gate
held open passed ``partition_settle_tb`` with seeds 1 to 8, and the queue
enable without its reset passed the 9 mutant runs of ``settle_tb``, both in
the four-state simulator. A probe in the slice testbench counted, over its
eight runs, 85 update passes of ``power_avg``, each busy for at most 129
cycles, with no change of ``pending_rb`` during a pass.

After the run, commit 3c96dc5 removed a padding space from one line of
``test_reset_tb``'s log, and both of its runs passed again in both
simulators.

Not done:

* The benches beside the testbench do not count in sign-off's check, so
  the top's figure stays at 24 of 30. ``make ci`` runs that check and fails
  on it. No row was added to a pending list.
* Survivor 94 was not applied to a bench, because its change spans two
  places of the RTL, which the mutant script does not do.
* Survivor 3 was not tried on the benches.
* ``ahead_drop_tb`` does not try a timestamp at the horizon itself.
