release-1.1
===========

The release run of release 1.1. In a clean clone of the repository,
``make signoff-layout PNR_THREADS=8`` built both levels from synthesis to
GDS at commit b506fe7. The clone was then brought to commit 2f87d15 with a
fast-forward, which changed the testbench, its runs, the records and the
documents but no input of the layout, and::

   make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

rebuilt nothing and ran the sign-off command's release run on each level,
then every own check, in 71 minutes on 15 cores. Both final DEFs compare
equal to those of run signoff-rel11-1, whose recorded figures the release
run checked.

Both levels end in ``SIGNOFF PASS`` with nothing open::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 2740 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check counts the testbench alone at a release and catches
27 of 30 over all modules and 19 of 20 in control logic; the partition's
catches 28 of 30 and 19 of 20. Every own check passed::

   signoff: own check check-final passed
   signoff: own check hold-fix-area passed
   signoff: own check flat-timing passed
   signoff: own check clock-latency passed
   signoff: own check scan-flush passed
   signoff: own check scan-flush-top passed
   signoff: own check reset-check passed
   signoff: own check reset-check-netlist passed
   POWER SUMMARY PASS: 110.343 mW for the block, of which design-set 31.343 mW

The figures are those of the README's targets table and its comparison
with release-1. The power summary, the hold-path classes and the cell
classes equal those of signoff-rel11-1.

Hand-off
--------

``make -j 4 handoff PNR_THREADS=8`` then built the views of both levels in
the same clone, and ``make scan-enable-delay`` measured the scan enable
window again (413.8 to 8,198.2 ps at SS), because the top's chains were
stitched anew. The hand-off took 11 minutes, and all 36 read-backs of the
stand-alone constraints lay within 0.5 ps of sign-off's slack::

   SDC READBACK PASS: 36 comparisons within 0.5 ps of sign-off; table in build/handoff/checks/sdc_readback.tsv

The hold-fix page, the timing summary, the pin map, the integration notes'
power, IR, clock and scan figures and the layout pictures were written
again from this run.
