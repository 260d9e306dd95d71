release-1
=========

The release run of 1.0: a clean clone of commit bc12e7b beside the locked
limits, an empty build folder, and::

   make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

on 15 cores. Synthesis and the layout of both levels, the sign-off command's
release run on each level, and the project's own checks and reports took
78 minutes. The checkout was left unchanged by the run.

Sign-off
--------

Both levels end in ``SIGNOFF PASS`` with the release bars and nothing open.
The ``record`` check, which the recording run signoff-views-1 could not
judge, passes on all 16 figures of each level, and the top's ``levels``
check passes on the partition's whole run of the same GDS and RTL::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_rb_cycles=1344 synth_cells=19398 die_area_um2=8549.8 core_area_um2=8154.2 cell_area_um2=3469.5 ... setup_slack_ns=0.039883 hold_slack_ns=0.000569
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: bench_rb_cycles=1344 synth_cells=30660 die_area_um2=80923 core_area_um2=78334 cell_area_um2=5584.2 ... setup_slack_ns=0.030652 hold_slack_ns=0.002227

Every own check and report passed: check-final, hold-fix area, flat timing,
clock latency, the scan flush of both levels, the reset checks of the RTL
and the netlists, the hold paths, cell classes, cells by unit, clock pins and
worst paths.

Against signoff-views-1
-----------------------

The run repeats signoff-views-1 exactly. Every sign-off figure of both levels
is equal but for the simulator's run time, and every line that the own
checks print (slacks, insertions, skews, channels, utilization, hold-fix
cells, scan chains) is equal. The pages that cite signoff-views-1 therefore
hold for this run too.

Hand-off
--------

``make -j 4 handoff PNR_THREADS=8`` then failed in the same clone after
8 minutes: the read-back's own make started beside the views, both built
the top's SPEF at once, and the top's constraints and read-back were left
out (18 of 36 comparisons missing). The read-back now waits for the views
and constraints (commit 8fa95f0). With the clone brought to that commit,
which changes nothing else, the same command finished the hand-off in
8 minutes, and the stand-alone constraints read back within 0.5 ps of
sign-off in all 36 comparisons::

   SDC READBACK PASS: 36 comparisons within 0.5 ps of sign-off; table in build/handoff/checks/sdc_readback.tsv

A second clean clone of the same commit (``make signoff-layout``, then
``make handoff-views handoff-sdc handoff-scan``, 8 layout threads) rebuilt
the same views, every one equal (the Liberty models too, with no figure
even within tolerance)::

   COMPARE: 40 views, 0 failed

A third clean clone, of commit 8fa95f0, ran ``make signoff PNR_THREADS=8
SIGNOFF_JOBS=6`` and then ``make -j 4 handoff PNR_THREADS=8`` in 121 minutes
in all. Both levels ended in ``SIGNOFF PASS`` with every own check passing,
the read-back passed all 36 comparisons, and its 40 views were equal to
this run's::

   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SDC READBACK PASS: 36 comparisons within 0.5 ps of sign-off; table in build/handoff/checks/sdc_readback.tsv
   COMPARE: 40 views, 0 failed

The hold-fix area page and the timing summary were written from this run
(``make hold-fix-report RUN_NAME=release-1``, ``make timing-summary
RUN_NAME=release-1``).

Picture
-------

.. image:: ../doc/pictures/bsr_top_routed.png
   :width: 640

Not checked
-----------

The release bars were judged by the sign-off command alone; the project has
no check of its own that repeats them. The SRAMs' timing rests on their
typical-only views at every corner, as in every earlier run.
