flat-timing-2
=============

Flat timing and clock latency of the whole slice on route-top-4's routed top
and the final routed partition, each level on the parasitics of its last
whole sign-off run (signoff-top-4 for the top, signoff-partition-4 for the
partition)::

   make flat-timing clock-latency

It took 8 minutes beside the top's sign-off run. Every mode passes at every
corner, and every clock limit at every corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +25.5 ps
     - +32.3 ps
   * - func
     - TT
     - +144.1 ps
     - +17.6 ps
   * - func
     - FF
     - +204.2 ps
     - +5.1 ps
   * - shift, capture
     - SS
     - +6,660.1 ps
     - +32.3 ps
   * - shift, capture
     - TT
     - +7,241.6 ps
     - +17.6 ps
   * - shift, capture
     - FF
     - +7,360.9 ps
     - +5.1 ps

TNS is 0 everywhere. The worst setup path at SS runs from the ``air_time``
input to ``air_time_q``, timed here against the mean clock arrival over both
levels' registers. The worst hold at FF runs from
``u_beam_path.u_beam_select.ram_write_data[41]`` into the list RAM, and the
worst hold across a partition's pins at FF has +38.8 ps (``scan_in[3]`` into
``u_part0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - core_clk insertion, latest register
     - 387.2 ps
     - 291.6 ps
     - 239.4 ps
     - 595 ps
   * - core_clk skew over both levels
     - 50.2 ps
     - 40.8 ps
     - 37.3 ps
     - 100 ps
   * - core_clk skew inside a partition
     - 10.4 ps
     - 8.4 ps
     - 8.7 ps
     - 80 ps
   * - port clock insertion, latest register
     - 208.8 ps
     - 149.2 ps
     - 116.2 ps
     - 350 ps
   * - port clock skew, worst port
     - 6.6 ps
     - 8.4 ps
     - 9.2 ps
     - 80 ps

At SS the top's 8,035 core_clk registers arrive between 337.0 and 348.9 ps
and the partitions' between 370.4 and 387.2 ps. The SRAM clock pins lead
their input registers by 25.8 to 47.0 ps at SS and 17.4 to 37.9 ps at FF.
The list RAM leads by 25.8 ps, the least, and the second beam bank by
47.0 ps, the most.
