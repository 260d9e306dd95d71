scan-flush-2
============

Scan flush and four-state reset checks on the routed netlists of
route-partition-3 and route-top-3::

   make scan-flush scan-flush-top reset-check reset-check-netlist
   make scan-flush-broken scan-flush-top-broken reset-check-netlist-broken

Every check passed in 29 s together, and every ``-broken`` target saw its
check fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Netlists
     - Result
   * - ``scan-flush``
     - routed partition
     - 4 chains of 479, 1,551, 1,551 and 1,549 flops, 0 wrong bits
   * - ``scan-flush-top``
     - routed top joined with the routed partition in its four instances
     - 20 chains, 0 wrong bits; each output known from exactly its chain length (91 to 2,678 flops)
   * - ``reset-check``
     - RTL
     - no control output unknown in 2 us after reset
   * - ``reset-check-netlist``
     - synthesized and routed netlists of both levels
     - no control output unknown in 2 us after reset, in all four

The broken copies failed as they must::

   SCAN FLUSH FAIL chain 2              (partition, two scan inputs of chain 2 swapped)
   SCAN FLUSH FAIL chain 17             (top, two scan inputs inside chain 17 swapped)
   SCAN FLUSH FAIL chain 5 chain 6      (top, scan_in[1] and scan_in[2] of u_part1 crossed)
   reset-check-netlist-partition-synth: FAIL   (u_core_reset's reset pin tied off)
   reset-check-netlist-top-synth: FAIL         (the tx_tvalid flop's D set to X)

No module is defined in both netlists, so the join renamed nothing.

After route-top-4 rebuilt the top, ``scan-flush-top``,
``reset-check-netlist`` and ``scan-flush-top-broken`` were run again on its
routed netlist with the same results.

Not covered: the simulations have no delays (``-nospecify``), so races on
the clock trees are not seen. The reset checks release every reset together
and watch the control outputs at core_clk edges for 2 us, with no traffic.
