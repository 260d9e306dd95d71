Testbench of the aligner ECO
============================

Functional ECO 1 changes one rule of the aligner. A bank offered by a
partition that is not taking part (its ``ENABLE`` bit clear or its port in
reset) is now returned before the stale and ahead rules of the interface
specification (section Resource-block alignment) are applied, so it counts in
neither ``STALE_DROPPED`` nor ``AHEAD_DROPPED``. The command spacing is the
same as before. The RTL of release 1.1 applied the stale and ahead rules first
and counted such a bank.

The testbench of release 1.1 stays as it is. The ECO's testbench is a copy
patched by ``eco/bsr_tb.patch``, which ``make eco-sources`` applies together
with the RTL patch. The patched copies and their file list are written to
``build/eco1/src/``, and the list, ``build/eco1/src/sim.f``, names both
copies in place of the frozen files.

Changes to the testbench
------------------------

Only the run ``ahead_drops`` changes. The other ten runs are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part of ``ahead_drops``
     - Release 1.1
     - ECO
   * - Three banks 2^50 cycles ahead on port 0 with partition 0 out of
       ``ENABLE``
     - ``AHEAD_DROPPED`` 0 may read 0 or 3
     - ``AHEAD_DROPPED`` 0 must read exactly 0
   * - Entry 1's packet sent again three times on port 1 with partition 1 out
       of ``ENABLE`` (stale, not ahead)
     - Not sent
     - Port 1 must take all three packets within 5,000 cycles, so the banks
       are returned. ``STALE_DROPPED`` 1 must read 0.
   * - Partition 1 taken back into ``ENABLE``, 500 cycles later
     - Not done
     - Every per-port counter reads 0 except ``AHEAD_DROPPED`` 0 (1), and
       ``RB_STARTED`` reads 0

The patch changes the three comment lines that left the outcome open, the
condition of that check and its message, and adds everything else. Compared
with the frozen testbench, the patched copy has 22 lines added and 5 deleted
(``git diff --no-index --numstat`` of the copy against the frozen file).

Running it
----------

Run ``make eco-sources`` first. Then build the testbench with Verilator from
``build/eco1/src/sim.f``, with the top ``bsr_tb`` and the options of the
testbench's own rules in ``tools/``, and run it with ``+test=NAME +seed=1
+period_ns=0.8889``. The four-state simulator takes the same file list and
plusargs, as in the rules in ``tools/``. The testbench's make rules can't be
pointed at the ECO's file list, because their file check asks for
``rtl/top/aligner.sv``, which the list replaces.

To run the patched testbench on the RTL of release 1.1, use a copy of
``tb/sim.f`` in which only ``tb/bsr_tb.sv`` is replaced by the patched copy.

Results
-------

Runs tb-eco-1 (Verilator 5.046) and tb-eco-2 (the four-state simulator) used
seed 1 and a core period of 0.8889 ns on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Test
     - Result
     - Time
   * - tb-eco-1
     - Release 1.1
     - ``ahead_drops``
     - ``BENCH FAIL: 3 errors``
     - 1.7 s
   * - tb-eco-1
     - ECO
     - ``ahead_drops``
     - ``BENCH PASS``
     - 1.4 s
   * - tb-eco-1
     - ECO
     - All eleven runs
     - Every run passes
     - 21.0 to 33.4 s together, in four passes
   * - tb-eco-2
     - ECO
     - ``ahead_drops``
     - ``BENCH PASS``
     - 1.4 s
   * - tb-eco-2
     - Release 1.1
     - ``ahead_drops``
     - ``BENCH FAIL: 3 errors``
     - 1.3 s
   * - tb-eco-2
     - ECO
     - All eleven runs
     - Every run passes
     - 0.1 to 0.9 s each

On the RTL of release 1.1 the patched ``ahead_drops`` ends with these lines:

.. code-block:: text

   [41923000] ERROR: AHEAD_DROPPED 0 is 3 after three banks with partition 0 out, expected 0
   [44668000] ERROR: STALE_DROPPED 1 after three stale banks with partition 1 out is 3, expected 0
   [45438000] ERROR: STALE_DROPPED 1 is 3, expected 0
   BENCH FAIL: 3 errors

The third error is the final counter check repeating the second. The other ten
runs of the patched testbench also pass on the RTL of release 1.1 in run
tb-eco-1.

The time of the eleven runs in Verilator varied with the load of the machine.
In four passes the patched testbench took 33.4, 21.0, 21.2 and 23.6 s on the
ECO's RTL, and the frozen testbench took 33.0, 20.4, 20.0 and 20.7 s on the RTL
of release 1.1. The budget is 40 s. The added part lengthens ``ahead_drops`` from 43 to
46 us of simulated time.

The new checks were seen to fail in run tb-eco-2 on three copies of the ECO's
aligner, each with one fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - A stale bank of a partition out of ``ENABLE`` is held, not returned
     - ``port 1 still sending 5000 cycles later``, then ``STALE_DROPPED 1 is
       3, expected 0`` once partition 1 is back
   * - The stale rule ignores whether the partition takes part
     - ``STALE_DROPPED 1 after three stale banks with partition 1 out is 3,
       expected 0``
   * - The ahead rule ignores whether the partition takes part
     - ``AHEAD_DROPPED 0 is 3 after three banks with partition 0 out,
       expected 0``

The bench beside the testbench that counts ahead drops on every port
(``ahead_drop_tb``) and the unit testbench of the top control
(``top_control_tb``) keep every partition in ``ENABLE`` while they send
stale or ahead banks, so neither relies on the old rule. Both pass on the
ECO's RTL and on the RTL of release 1.1 in the four-state simulator, and
``ahead_drop_tb`` also passes on the ECO's RTL in Verilator.

What is not checked
-------------------

* A bank from a port held in reset is not tried. It can't reach the aligner
  in the slice, because a partition offers a bank only while its own copy of
  the port's state is up, and that copy falls in the same cycle as the
  aligner's. A probe bound to the aligner, outside the repository, saw no
  cycle with an offer from a port that was down in ``reset_port``,
  ``reset_core``, ``review_align`` and ``ahead_drops``, nor in the
  settling-synchronizer testbench's ``reset_port`` and ``reset_core`` with
  seeds 1 to 3 (about 1,000 cycles with a port down in each ``reset_port``).
  Only the unit testbench of the top control drives the aligner's port state
  directly, and it sends no stale or ahead bank while a port is down.
* A bank that is both stale and far ahead from a partition out of ``ENABLE``
  is not tried.
* A write to ``ENABLE`` in the cycle in which the aligner decides on a bank of
  that partition is not tried. Whether that bank is counted depends on the
  cycle, and the interface specification does not give the outcome.
* Only seed 1 was run.
* Sign-off's bench, coverage and mutant checks were not run on the ECO's
  configuration.
* The unit testbench of the top control fails in Verilator with 27 of 253
  checks, the same ones on the ECO's RTL and on the RTL of release 1.1,
  starting in its case of a partition not taking part
  (``start_missing differs from the started set``). It passes in the
  four-state simulator, where it is normally run. The cause was not looked
  into.
