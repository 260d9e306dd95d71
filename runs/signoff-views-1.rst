signoff-views-1
===============

``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a
working copy at commit b2105e0, with an empty build folder, on 15 cores. It
is the first whole run with the partition's routed views timed on the
extracted wires (commit ef7b13f), and it renews ``runs/signoff.csv``. It took
83 minutes, of which synthesis and the layout of both levels took the first
14.

Cause
-----

The partition's routed views were written in a session whose own
extraction never reached the timer, so their clock tree arcs held no wire
delay: the slow view's longest ``core_clk`` path was 148.9 ps at 10 ps
input transition, against about 193 ps on sign-off's parasitics. The top
balanced its tree against those short arcs, and its registers saw the clock
about 45 ps before the partitions' registers did.

Now the routed layout is extracted once as sign-off extracts it
(``final/final.spef``, equal to sign-off's ``SS.spef`` but for its date),
and the view script reads it and stops when more than 1% of the drivers
have no parasitics (59 of 22,877 in the partition, 112 of 37,567 at the
top, all tie cells and unloaded outputs). The slow view's longest
``core_clk`` path is now 193.1 ps at 10 ps (190.6 to 219.5 ps over the
table).

Sign-off
--------

Both levels end in ``SIGNOFF PASS``; the top's ``levels`` check now passes
on the partition's whole run::

   figures: bench_rb_cycles=1344 synth_cells=19398 die_area_um2=8549.8 core_area_um2=8154.2 cell_area_um2=3469.5 ... setup_slack_ns=0.039883 hold_slack_ns=0.000569
   SIGNOFF PASS bsr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_rb_cycles=1344 synth_cells=30660 die_area_um2=80923 core_area_um2=78334 cell_area_um2=5584.2 ... setup_slack_ns=0.030652 hold_slack_ns=0.002227
   SIGNOFF PASS bsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed: check-final, hold-fix area, flat timing, clock
latency, the scan flush of both levels, the reset checks of the RTL and the
netlists, and the reports::

   FLAT TIMING PASS func slow: setup WNS +28.3 ps TNS 0.0 ps 0 endpoints, hold WNS +14.2 ps TNS 0.0 ps 0 endpoints
   FLAT TIMING PASS func fast: setup WNS +226.2 ps TNS 0.0 ps 0 endpoints, hold WNS +0.6 ps TNS 0.0 ps 0 endpoints
   CLOCK LATENCY PASS func slow core_clk insertion: 374.1 ps, limit 595 ps
   CLOCK LATENCY PASS func slow core_clk skew: 31.9 ps, limit 100 ps
   CLOCK LATENCY PASS func slow core_clk skew in u_part0: 12.8 ps, limit 80 ps
   CLOCK LATENCY PASS func slow port_clk1 insertion: 206.5 ps, limit 350 ps
   CHECK PASS hold_area: 342 hold-fix cells take 26.1 um2, 0.75% of 3469.5 um2 of standard cells, limit 8.0%
   CHECK PASS hold_area: 628 hold-fix cells take 52.0 um2, 0.93% of 5584.2 um2 of standard cells, limit 10.0%

What changed
------------

Against signoff-clean-2 and eco-slew-1, the partition is unchanged. The top,
built against the corrected views, holds a ``core_clk`` skew over both
levels of 31.9 ps at SS instead of 77.2 ps, and its latest register is
reached at 374.1 ps instead of 383.2 ps. Its sign-off setup slack fell from
+92.4 to +30.7 ps, on the path from the ``tx_tready`` input to the egress
data registers, and flat setup from +39.9 to +28.3 ps; hold rose from +1.2 to
+2.2 ps at the top. The top synthesized to 30,660 cells (30,403), with 628
hold cells (555) and 6% more wire (349,028 um).

Picture
-------

.. image:: ../doc/pictures/bsr_top_routed.png
   :width: 640
