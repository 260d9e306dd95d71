scan-flush-1
============

The scan flush shifts a pattern through every chain of the stitched partition
netlist (``build/bsr_partition/place_detail.v``) and checks that each
``scan_out`` gives it back after exactly the chain's length. The netlist
starts from X and runs with the kit's cell models, the macro models and no
specify blocks. ``test_mode`` and ``scan_en`` are 1, ``rst_core_n`` and
``rst_port_n`` are held released so that no flop is cleared, ``port_clk`` is
held low and ``core_clk`` runs at 10 ns. Chain 0 therefore shifts only if the
test clock mux hands ``core_clk`` to the port domain.

``scripts/scan_chain_params.py`` reads the chain list that stitching wrote
(``scan_chains.txt``) and the netlist, and writes the lengths and inversions
into ``build/sim/scan/scan_chain_params.svh``. It stops when a listed flop is
missing from the netlist or is not a scan cell, or when a scan flop of the
netlist is in no chain. Every ``SDFH`` cell gives only QN, so a chain with an
odd count of flops inverts. The testbench drives a separate 16-bit LFSR
sequence into each ``scan_in`` for 1,615 shifts (the longest chain plus 64),
so that an offset by any number of flops or a crossed chain cannot match.

You run it with::

   make scan-flush

The run used commit 62fc5db with uncommitted layout settings, on the netlist
that detailed placement wrote at 19:32. It took 1.8 s with an empty cache.

.. list-table:: Chains of bsr_partition
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Polarity
     - First known bit at shift
     - Bits compared
     - Wrong
   * - 0
     - ``port_clk``
     - 479
     - inverting
     - 479
     - 1,137
     - 0
   * - 1
     - ``core_clk``
     - 1,551
     - inverting
     - 1,551
     - 65
     - 0
   * - 2
     - ``core_clk``
     - 1,551
     - inverting
     - 1,551
     - 65
     - 0
   * - 3
     - ``core_clk``
     - 1,549
     - inverting
     - 1,549
     - 67
     - 0

The log ends with::

   scan flush: scan_out xxxx before the first edge
   scan flush: chain 0 compared 1137 bits, 0 wrong, output known from shift 479
   scan flush: chain 1 compared 65 bits, 0 wrong, output known from shift 1551
   scan flush: chain 2 compared 65 bits, 0 wrong, output known from shift 1551
   scan flush: chain 3 compared 67 bits, 0 wrong, output known from shift 1549
   SCAN FLUSH PASS

Because the netlist starts from X, the first known bit at ``scan_out`` must
arrive after exactly the chain's length, and the testbench fails otherwise.

Broken chain
------------

To see the flush fail, ``make scan-flush-broken`` writes a copy of the
netlist in which ``tests/scan/swap_scan_inputs.py`` swaps the SI pins of
flops 100 and 1000 of chain 2, and runs the flush on it. That target passes
only when the flush fails. The chain list is unchanged, so the expected
length stays 1,551 while the copy's chain 2 holds 651 flops and a loop of 900::

   swap: chain 2, SI of u_mac_array.u_psum_out.held[2][30]$_DFF_P_ (flop 100) and u_mac_array.g_buffered.u_weight_buffer.g_ring[0].ring[14][58]$_DFF_P_ (flop 1000) swapped, nets _03794_ and _00843_
   scan flush: chain 2 shift 1552 scan_out 0, expected 1
   scan flush: chain 2 compared 65 bits, 38 wrong, output known from shift 651
   SCAN FLUSH FAIL chain 2
   scan-flush-broken: the flush failed on the broken copy, as it must

Three more bad inputs were tried by hand. With the ``scan_out[2]`` buffer
replaced by an inverter, chain 2 failed with 65 of 65 bits wrong. With the
last 130 lines cut from the chain list, the parameter script stopped with
``SCAN PARAMS FAIL: 130 scan flops are in no chain``. With a netlist path that
does not exist, make stopped for want of the file.

Limits
------

The kit holds behavioural models for RVT cells only. The target therefore
simulates a copy of the netlist in which the LVT and SLVT cells (242 ``SDFH``
cells among them) are named as their RVT twins. Their functions were taken to
be equal and were not compared here.

The simulation has zero delay. Clock gates, the test clock mux and buffers add
only delta cycles, and no shift-through race was seen. As a probe, the flush
also passed on a copy of the netlist after clock tree synthesis, which was
being written at the time. Shift timing at 10 ns and hold between chains are
left to static timing.

The flush checks each chain's length, continuity and polarity. It does not
check the order of flops inside a chain, so a netlist whose chain differs
from ``scan_chains.txt`` only in order would pass. Capture was not simulated,
the top's chains were not run, and the flush was not run in a two-state
simulator.
