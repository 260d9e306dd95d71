eco-planted-1
=============

The post-route repair stage on a copy of the routed partition with planted
hold misses (commit a40f4ef). The routed partition is the one of the last
full pass (route-partition-3's layout), copied into the build folder. The
command was::

   make eco-planted BUILD=/var/cache/hesdin-bsr/eco PNR_THREADS=4 \
     -o /var/cache/hesdin-bsr/eco/bsr_partition/route_detail.odb

The ``-o`` keeps make from rebuilding the copied layout. The target was run
again on the last commit of the stage, with the same figures, in 94 s. The target took
97 s on 4 threads: 72 s for the ``eco`` stage, of which 15 s were the repair
round itself (hold repair 8.2 s, detailed routing 1.9 s), and the rest for
the copy and the plant.

What was planted
----------------

The plant script took the scan inputs within 40 ps of a hold miss at FF in
shift mode, picked the four behind the longest chains of hold buffers, and
removed those chains (9 ``HB`` cells). Each scan input was joined to the net
that fed its chain, inside an incremental global route, and the wires of
those four nets were destroyed::

   FLOW plant: u_mac_array.g_column\[1\].u_column.sum_real\[19\]$_DFF_P_/SI holds by 22.34 ps at shift_fast behind 3 hold buffers
   FLOW plant: u_mac_array.g_column\[0\].u_column.real_low_by_imag\[3\]$_DFF_P_/SI holds by 20.50 ps at shift_fast behind 2 hold buffers
   FLOW plant: u_mac_array.g_column\[0\].u_column.imag_low_by_real\[0\]$_DFF_P_/SI holds by 20.85 ps at shift_fast behind 2 hold buffers
   FLOW plant: u_mac_array.g_column\[0\].u_column.sum_imag\[21\]$_DFF_P_/SI holds by 20.92 ps at shift_fast behind 2 hold buffers
   FLOW plant: removed 9 hold buffers before 4 scan inputs, 4 nets left unrouted

The stage then saw all four scan inputs miss hold at FF, and
``sum_real[19]``, whose capture clock arrives late, miss it at every corner::

   FLOW eco: before hold at slow worst -58.4 ps, 1 endpoints failing
   FLOW eco: before hold at fast worst -35.3 ps, 4 endpoints failing
   FLOW eco: before hold at shift_fast worst -39.8 ps, 4 endpoints failing
   FLOW eco: before unrouted nets 4
   FLOW eco: before repair 22 failing checks and unrouted nets

Repair
------

One round was enough. Hold repair inserted 8 hold buffers (RSZ-0032), the
legalizer moved only those (zero displacement, every other cell held), and
12 nets were routed again in detail. The router changed no wire of any other
net and left no violation::

   FLOW eco: round 1 repairs hold
   FLOW eco: round 1 8 new or changed cells legalized, 22417 cells held
   FLOW eco: round 1 12 nets to route again
   FLOW eco: round 1 0 router violations, 12 nets routed, wires of 0 other nets changed
   FLOW eco: round 1 left 0 failing checks, unrouted nets and router violations
   CHECK eco: PASS, 18 hold failures repaired in 1 rounds

The 18 hold failures are endpoints counted once in each scene.

.. list-table:: Flow figures on extracted wires, worst over the functional, shift and capture modes
   :header-rows: 1

   * - Figure
     - Planted copy
     - After the repair
     - Routed partition
   * - Hold WNS, SS / TT / FF
     - -60.8 / -46.3 / -39.8 ps
     - +32.7 / +17.9 / +10.3 ps
     - +32.7 / +17.9 / +10.3 ps
   * - Failing hold endpoints, SS / TT / FF, each mode
     - 1 / 1 / 4
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - Setup WNS, SS / TT / FF (functional)
     - +60.9 / +198.0 / +247.3 ps
     - +60.9 / +198.0 / +247.3 ps
     - +60.9 / +198.0 / +247.3 ps
   * - Slew, capacitance and fanout failures
     - 0
     - 0
     - 0
   * - Nets without wires
     - 4
     - 0
     - 0
   * - Router violations
     - not checked
     - 0
     - 0
   * - Hold cells
     - 2,146
     - 2,154
     - 2,155
   * - Cells
     - 22,417
     - 22,425
     - 22,426

The routed partition column is the same stage run on the unplanted copy.

Unplanted layout
----------------

On the routed partition itself nothing fails, and the stage writes
``eco.odb`` as a byte copy of ``route_detail.odb`` (``cmp`` finds them
equal, and equal to the last full pass's file). It took 50 s::

   make bsr_partition-eco BUILD=/var/cache/hesdin-bsr/eco PNR_THREADS=4 \
     -o /var/cache/hesdin-bsr/eco/bsr_partition/route_detail.odb
   FLOW eco: before repair 0 failing checks and unrouted nets
   FLOW eco: nothing to repair, eco.odb is a byte copy of route_detail.odb

``make bsr_partition-final`` then ran the finish from ``eco.odb``. Its
metrics file and its DEF, apart from the header, equal those of the last
full pass. The GDS has the same size, and the bytes that differ sit in the
date fields of the record headers, as far as the first 30 were looked at.

The same stage on the top's routed layout of the last full pass
(route-top-4) found nothing failing in 97 s, with hold at +33.2 / +18.7 /
+8.3 ps at SS / TT / FF, and its ``eco.odb`` equals ``route_detail.odb``.

Checks of the checks
--------------------

With ``PLANT_COUNT=0`` nothing is planted, and the target fails as it
should::

   CHECK eco: 0 failing hold checks before the repair
   CHECK eco: FAIL the planted copy does not fail hold before the repair

With ``ECO_ROUNDS=0`` on the planted copy, the stage fails and so does the
check::

   FLOW-ERROR eco: 22 failing checks, unrouted nets or router violations left after 0 rounds, see .../reports/eco_violators.rpt
   CHECK eco: FAIL no repair round in the figures

Both were run on the working copy just before commit d4a2bd5. Its stage
script differs from that commit only in one unused variable and a comment,
and from a40f4ef also in the layout of the violators report.

Not checked
-----------

- The plant breaks only hold, so the repair of setup, slew, capacitance and
  fanout ran in no round.
- The router never stopped on a pin without access (DRT-1231), so the second
  route after destroying the wires of the nets named in that message has
  not been run.
- The router's violations are not counted before the repair, because
  detailed routing stops on any.
- The top loads its partition's slow timing view at every corner, so its
  TT and FF figures here are those of the partition at SS.
- Sign-off was not run on the repaired copy.
- The first runs of the stage left ``eco.odb`` with the time of
  ``route_detail.odb``, so make ran the stage again at each call. Commit
  56c177e dates the copy when it is made. With it, the stage made an equal
  copy again and a second ``make bsr_partition-eco`` had nothing to do.
