tests-extra-2
=============

The benches beside the testbench again, with the partition bench
``partition_settle_tb`` added, at commit 8a71594 on the RTL of release 1.0,
from an empty ``build/tests-extra`` with four threads::

   make tests-extra
   make tests-extra-mutants

``make tests-extra`` passed all 80 runs of the four benches in 274 s, and
``make tests-extra-mutants`` passed all nine mutant checks in 628 s, builds
included. The slice benches gave the results of tests-extra-1 again.

The partition bench puts a core reset into the port's wait after its own
reset, which no slice run does, so it tries sign-off's survivor 112 where
reading the RTL alone had said it changes nothing. Its eight seeds each
started 20 to 27 RBs and compared 6,385 to 9,230 partial sums with the
model, for example::

   packets 34, started 24, dropped 2, exposed to a reset 14, partial sums checked 8196

.. list-table::
   :header-rows: 1

   * - Mutant on ``partition_settle_tb``
     - Runs failed
   * - 112, port wait loads the toggles in every cycle
     - 0 of 8
   * - 19, grid regfile write clock inverted in bank 1
     - 0 of 8
   * - Port wait that raises ``port_up`` at once (not drawn by sign-off)
     - 8 of 8

The fault failed the bank return check in every run, and the bench's own
check of its set-up as well, because the port no longer waits::

   [6589000] ERROR: rx_tready rose after the port reset while the core still held a bank
   [8194000] ERROR: the port side ended its wait before the core reset

Survivors 112 and 19 stay listed on the verification page. No fault of the
RTL came out of the run.
