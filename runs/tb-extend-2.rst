tb-extend-2
===========

Sign-off's bench and mutant checks of the partition with the eleven runs of
the slice testbench (run tb-extend-1 gives the three new runs), on commit
d420125::

   signoff run signoff/bsr_partition.toml --only bench,mutants -j 4 --out <own folder>

The partition's configuration has no extra benches, so the testbench alone
counts. The draw is that of run tests-extra-3, and the figures are too::

   PASS  bench        15 of 15 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 518 s
           93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
           95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The survivors are 5, 18 and 97, the three of release 1.0 in
``bank_control_core``, ``ingress`` and ``mac_sequencer``, for which the
verification page gives why no test sees them.

The eleven runs took 36.1 s of simulation together, against 18.8 s for
the eight runs of release 1.0 in run tests-extra-3. The three new runs
took 2.1 s of it. The eight old runs took 34.0 s, on a machine shared with
other jobs (load average about 5), so most of the rise is the load. This
stays under the 40 s that the runs are held to together, with little margin
on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (tests-extra-3)
     - After
   * - Partition mutants over all modules
     - 28 of 30
     - 28 of 30
   * - Partition mutants in control logic
     - 19 of 20
     - 19 of 20
   * - Runs, simulation together
     - 8, 18.8 s
     - 11, 36.1 s
