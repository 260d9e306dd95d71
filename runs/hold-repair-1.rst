hold-repair-1
=============

Trials of hold repair at its cause, on the partition first and then on the
top, after hold-paths-1 had sorted the last full pass's hold cells by path
class. Each trial restarted from the stage that its change touched, in build
folders of its own (``e1`` to ``e3``), on 4 threads. The figures are the
flow's own, on wires extracted with the kit's rules, except where sign-off
is named.

Causes
------

hold-paths-1 found three causes of over-repair besides the paths that really
need delay:

- Other repairs took the hold buffers as small buffers. At the top, 2,270 of
  the 6,125 cells that the hold-fix check counts were slew and setup buffers
  sized to ``HB1xp67``, and most of these came from the router's crosstalk
  buffering of nets into and over the partitions (9,445 buffers, RSZ-9972 in
  route-top-4's global route log), which no limit asks for.
- Hold was repaired twice, on placement estimates after the clock tree and
  again on global routes, each time 10 ps beyond the constraints' own 10 ps
  hold uncertainty. Scan shift paths keep about +10 ps without any cell, so
  that margin put 1,526 cells on the partition's scan paths, of which 125 are
  needed.
- The repair also pads ends that already meet hold "for coupling and
  variation" (RSZ-9495), up to 0.6% of the cell area.

Changes
-------

``e1`` (commits 7d33233 and 4f1661c): hold repair only on global routes, at a
0 ps margin, hold buffers barred from every other repair, crosstalk buffering
off. ``e2``: a margin just under 0 ps, which ends the padding in this tool.
``e3`` (7c8cb9b, 46b59e6): a 0 ps margin with the repair limited to ends that
miss. The clock tree, placement and netlist were the same in all three.

.. list-table:: Partition, after detailed routing
   :header-rows: 1

   * - Run
     - Cells
     - Hold cells
     - Hold share
     - Setup SS
     - Hold FF
     - Utilization
   * - route-partition-3
     - 22,426
     - 2,155
     - 3.72%
     - +60.8 ps
     - +10.3 ps
     - 53.6%
   * - e1
     - 21,671
     - 1,164
     - 2.08%
     - +31.8 ps
     - +1.8 ps
     - 53.1%
   * - e2
     - 20,954
     - 450
     - 0.91%
     - +32.2 ps
     - +1.2 ps
     - 52.6%
   * - e3
     - 20,727
     - 221
     - 0.54%
     - +30.1 ps
     - +0.2 ps
     - 52.4%

In ``e1`` the global-route repair inserted 703 buffers for 162 ends that
missed and 456 more as padding for 837 ends that met narrowly. ``e3``
inserted 215 for the same 162 ends. The hold-fix check finds 218 of e3's 221
hold cells needed with their chain in some mode and corner, and 176 needed
alone.

The top took ``e3``'s settings on ``e3``'s partition. Crosstalk buffering
off took it from 47,421 to 33,863 cells at global route. Detailed routing
left hold at FF 6.4 ps short on 41 ends (global-route estimates against
extraction, as hold-paths-1 measured on SRAM inputs and partition pins), and
the post-route stage mended them in two rounds, with 44 new or changed cells
and 88 nets routed again, and no router violation.

.. list-table:: Top, after the post-route stage
   :header-rows: 1

   * - Run
     - Cells
     - Hold-fix cells
     - Inserted by hold repair
     - Hold share
     - Needed with chain
   * - route-top-4
     - 47,421
     - 6,125
     - 2,897
     - 5.87%
     - 1,511
   * - e3
     - 33,906
     - 885
     - 882
     - 1.40%
     - 822

Flat timing of ``e3`` (``make flat-timing clock-latency FLAT_SPEF=extract``)
passed in every mode at SS, TT and FF: setup +30.0 ps at SS and hold +0.2 ps
at FF. The worst hold is the same scan path inside the partition as in the
partition's own run, so flat timing reads the partitions' hold no worse than
they read alone. ``core_clk`` reaches the last register after 373.3 ps at SS
with 59.7 ps of skew, and the port clocks after 208.2 ps.

Sign-off correlation
--------------------

Sign-off's slack check on ``e3``'s partition failed hold at FF by 0.9 fs on
that scan path, which the flow had at +0.2 ps::

   fail hold/func/FF: -0.000882 ns (at least 0), u_mac_array.g_buffered.u_weight_buffer.g_ring[1].ring[5][70]$_DFF_P_/QN to u_mac_array.weight_word[61]$_DFF_P_/SI; 2 of 10492 endpoints miss, by 0.001549 ns in all

Sign-off's extraction thus reads about 1.1 ps less hold than the flow's.
The post-route stage now repairs hold under 2 ps on extracted wires (commit
76901fc), while global routing still aims at 0 ps. On ``e3``'s partition it
added 24 hold buffers for 21 ends under 2 ps and routed 48 nets again, and
sign-off's slack check then passed with hold +1.1 ps and setup +37.2 ps::

   PASS  slack        69 of 69 items passed, 296 s
   figures: period_ns=0.8889 setup_slack_ns=0.037205 hold_slack_ns=0.001132

Open
----

The partition's routed utilization falls to 52.4% with the spare hold cells
gone, below the 53 to 55% band around the 54% target. The outline stays
frozen, so the layout check's utilization item fails until the outline is
sized again. The top's trials read the partition's slow view at FF as well,
which commit a587665 mends; the figures above for the top come from before
that fix.
