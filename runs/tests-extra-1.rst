tests-extra-1
=============

The first run of the benches beside the slice testbench, at commit d6534e5
on the RTL of release 1.0, from an empty ``build/tests-extra`` with four
threads::

   make tests-extra
   make tests-extra-mutants

``make tests-extra`` passed all 64 runs in 5.1 minutes, builds included,
and ``make tests-extra-mutants`` passed all six mutant checks in 7.4
minutes. The mutants are those that sign-off's mutant check of the top left
alive at commit 9c93567 (``signoff run signoff/bsr_top.toml --only
mutants``, 27 of 30 and 18 of 20 caught in 1,022 s on three jobs), plus two
faults that show the new checks act.

Test mode
---------

``test_reset_tb`` measured the release of each reset with ``test_mode`` low
and high on the same clock::

   test reset: rx1_tready after its port reset after 10 cycles in functional mode and 8 in test mode: PASS
   test reset: every rx_tready after the core reset after 22 cycles in functional mode and 4 in test mode: PASS
   test reset: reg_ack after the register port reset after 18 cycles in functional mode and 16 in test mode: PASS

With the bypass of partition 1's port reset synchronizer stuck off (sign-off's
survivor 22), port 1 came up as late in test mode as in functional mode::

   [8845000] ERROR: rx1_tready after its port reset: test mode is 0 cycles ahead, expected 2

Reset order
-----------

``reset_order_tb`` passed in every order. In ``reset_core`` with the
partitions held back, each of the three releases left the top's core logic
one core cycle ahead::

   reset order: release 2 at 40644.705 ns, top core logic out at 40660.399 ns, partitions at 40661.287 40661.287 40661.287 40661.287 ns

The order check failed on a copy in which partition 0's core reset delay is
15 cycles, so that the partition leaves reset a cycle early by itself::

   [131000] ERROR: reset order: partition 0 left reset 0 cycles after the top, expected 1

No fault of the RTL came out of the reset order, so no RTL change follows.

Random settling
---------------

``settle_tb`` passed its 16 runs in both simulators. The fault that raises
``port_up`` without waiting for the core side failed the added check in the
three ``reset_port`` runs and passed the rest::

   [37117000] ERROR: rx2_tready rose after its port reset while the core still held a bank

Sign-off's survivor 112, which loads the port toggles in every cycle of the
wait, passed all nine runs in ``u_part3``, where sign-off placed it, and in
``u_part2``, the partition that ``reset_port`` resets while the core holds
a bank. Survivor 19, the inverted write clock of bank 1 of ``u_part0``,
passed all nine runs as well. A probe of that copy in the four-state
simulator, outside the make targets, showed the word at address 5 of bank 1
changing 1.28 ns after a rising port edge, where the RTL changes it at the
next rising edge (1.28 ns later), so the mutant writes half a port cycle
early, not late.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before (sign-off)
     - After
   * - 22, port reset bypass stuck off
     - survives
     - caught by ``test_reset_tb``
   * - 112, port wait loads the toggles in every cycle
     - survives
     - survives, listed as unobservable
   * - 19, grid regfile write clock inverted
     - survives
     - survives, listed as unobservable

Sign-off's own figures stay at 27 of 30 and 18 of 20, because its mutant
check runs the slice testbench alone. The ingress ready and ``power_avg``
survivors were not tried on the new benches.
