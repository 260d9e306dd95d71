flat-timing-1
=============

Flat timing and clock latency of the whole slice: route-top-3's routed top
with the routed partition's netlist in each of its four instances, each
level on the parasitics that its sign-off run extracted (signoff-top-3 for
the top, signoff-partition-3 for the partition)::

   make flat-timing clock-latency

It took 5 minutes 31 s, one session a mode and corner. The partition's
parasitics are dated before the partition's DEF, because the DEF was written
again by the rebuild with the frozen outline, and the check stops on a stale
file. The DEF that sign-off extracted was compared with the build's and is
the same, byte for byte, so the parasitics were touched to mark them
current.

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +62.7 ps
     - +30.2 ps
   * - func
     - TT
     - +166.8 ps
     - +17.6 ps
   * - func
     - FF
     - +217.8 ps
     - +9.8 ps
   * - shift, capture
     - SS
     - +6,714.6 ps
     - +30.2 ps
   * - shift, capture
     - TT
     - +7,205.4 ps
     - +17.6 ps
   * - shift, capture
     - FF
     - +7,326.6 ps
     - +9.8 ps

TNS is 0 and no endpoint fails in any mode at any corner. The worst setup
path at SS runs from ``tx_tready`` to ``u_egress.tx_tdata[7]``. The worst
hold paths across a partition's pins at FF have +34.5 ps or more (scan_in[13] into u_part3). Sign-off
timed the top with the partition's views and found +93.2 ps of setup and
+6.4 ps of hold (signoff-top-2); the flat setup is 30 ps worse, because the
top's port budgets count from the mean clock arrival over both levels'
registers here.

Clock latency
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - core_clk insertion, latest register
     - 384.1 ps
     - 289.6 ps
     - 238.3 ps
     - 595 ps
   * - core_clk skew over both levels
     - 53.7 ps
     - 43.4 ps
     - 38.9 ps
     - 100 ps
   * - core_clk skew inside a partition
     - 10.4 ps
     - 8.4 ps
     - 8.7 ps
     - 80 ps
   * - port clock insertion, latest register
     - 209.1 ps
     - 149.5 ps
     - 116.4 ps
     - 350 ps
   * - port clock skew
     - 6.6 ps
     - 8.4 ps
     - 9.2 ps
     - 80 ps

At SS the top's 8,035 core_clk registers arrive between 330.4 and 344.5 ps
and the partitions' between 366.1 and 384.1 ps, so the partitions run about
35 ps behind the top. The SRAM clock pins lead their input registers by
22.9 to 47.4 ps at SS and 17.4 to 42.2 ps at FF; the two queue RAMs lead
by 22.9 and 28.1 ps, the rest by 32.8 ps or more.

Both checks were seen to fail on damaged inputs (``make flat-timing-broken
clock-latency-broken``): a partition clock buffer swapped for a hold cell
failed hold at FF (-70.2 ps) and the insertion and skew limits, and a net
taken out of the parasitics failed the load.
