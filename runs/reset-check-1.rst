reset-check-1
=============

The four-state reset check simulates ``bsr_top`` with every reset held for
200 ns and then released, with idle inputs, and fails when ``rxN_tready``,
``tx_tvalid``, ``tx_tlast`` or ``reg_ack`` is unknown in any core cycle of
the following 2 us. It ran on commit 8728dcc with ``make reset-check``::

   RESET CHECK: holding every reset for 200 ns
   RESET CHECK: resets released at 200000
   RESET CHECK PASS: no control output unknown in 2 us after reset

To see it fail, the reset of ``tx_tvalid`` in the egress was removed in a
copy of the RTL. The check then stopped with exit code 1::

   RESET CHECK: unknown control output at 201000: rx_tready 0000 tx_tvalid x tx_tlast 0 reg_ack 0

Only the RTL was checked. The same check on the synthesized and the final
netlists, which the requirements also call for, has not been run.
