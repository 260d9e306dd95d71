release-1.2
===========

The release run of release 1.2. In a clean clone of the repository, ``make
signoff-layout eco eco-pictures PNR_THREADS=8`` built both levels of 1.1
from the frozen sources at commit d5125ee, in one pass. The start check
found the top's final DEF equal to the released one::

   eco: build/bsr_top/final/final.def is the top's layout of release 1.1 (sha256 527a45f159eaf3657584722eccb7e67e7e23e22a5d02066cfbcaa7adf09fa0af)
   == bsr_top: eco1 ended with 0 after 106 s

and the ECO stage wrote the ECO'd top, whose DEF (SHA-256 ``190a581d...``)
equals that of runs eco1-1 and signoff-eco1-1. The clone was then brought
to commit 494b1b0 with a fast-forward, which changed the records, the
documents, the sign-off configuration of the ECO'd top and the links of its
folder, but no input of the layout or of the ECO, and::

   make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

rebuilt nothing and ran the sign-off command's release run on the partition
and on the ECO'd top, then every own check in the ECO's folder, in 76
minutes on 15 cores.

Both levels end in ``SIGNOFF PASS`` with nothing open::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 2693 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS bsr_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The ECO'd top's frozen check found 12 cells added and none removed, moved or
resized, and 28 nets routed again, with the ports, pins, pin order, outline,
clock tree and placement of the released top kept. Its six goals (the
die area, ``rb_cycles``, cells added at most 40, none removed or moved, at
most 28 nets routed again) pass. The top's mutant check counts the patched
testbench alone at a release and catches 27 of 30 over all modules and 19 of
20 in control logic; the partition's catches 28 of 30 and 19 of 20. Every
own check passed::

   signoff: own check check-final passed
   signoff: own check hold-fix-area passed
   signoff: own check flat-timing passed
   signoff: own check clock-latency passed
   signoff: own check scan-flush passed
   signoff: own check scan-flush-top passed
   signoff: own check reset-check passed
   signoff: own check reset-check-netlist passed
   power summary: design-set power 31.343 mW is within 0.5% of 31.343 mW (+0.00%)
   POWER SUMMARY PASS: 110.343 mW for the block, of which design-set 31.343 mW

The figures are those of the README's targets table and its comparison
with release-1.1. The flat timing, clock latency, hold-fix area and power
equal those of release-1.1 to the digits given. The top's own sign-off
slack moved by up to 2.1 ps (setup +72.7 to +71.7 ps at SS, hold at SS in
the test modes +15.8 to +13.7 ps), from the rerouted nets and their
neighbours' coupling.

.. list-table:: Worst slack of the top by mode, sign-off, ps
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +71.7
     - +176.2
     - +227.8
     - +14.7
     - +8.8
     - +1.7
   * - ``shift``
     - +7,217.8
     - +7,370.1
     - +7,449.8
     - +13.7
     - +8.8
     - +1.7
   * - ``capture``
     - +7,217.8
     - +7,370.1
     - +7,449.8
     - +13.7
     - +8.8
     - +1.7

Hand-off
--------

``make -j 4 eco-handoff PNR_THREADS=8`` then built the views of the
partition and the ECO'd top in ``build/eco1/handoff/`` in the same clone,
in 8.4 minutes, and all 36 read-backs of the stand-alone constraints lay
within 0.5 ps of sign-off's slack::

   SDC READBACK bsr_top func FF hold: WNS +1.663 ps, sign-off +1.663 ps; outputs +47.084 ps, sign-off +47.084 ps: PASS
   SDC READBACK PASS: 36 comparisons within 0.5 ps of sign-off; table in build/eco1/handoff/checks/sdc_readback.tsv

``make eco-docs RUN_NAME=release-1.2`` then wrote the hold-fix page, the
timing summary, the pin map and the routed pictures from this run.

What was not run
----------------

* The scan enable window was not measured again. The ECO leaves the chains
  and the scan enable tree as they were, so 1.1's figure stands.
* The integration notes were not written again, and keep release-1.1's
  figures.
* The benches beside the testbench (``make tests-extra``) were not run on the
  ECO's RTL, apart from ``ahead_drop_tb``, which sign-off's bench check runs
  outside a release (run eco-bench-1).
