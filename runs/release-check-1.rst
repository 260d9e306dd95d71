release-check-1
===============

The release run of the 1.1 work, to see where it stands against the release
bars. A clean clone of commit a56a935, beside the locked limits, built both
layouts into an empty build folder with ``make signoff-layout
PNR_THREADS=8``. The clone was then brought forward to commit 4749b2a,
whose changes since a56a935 touch benches, documents, run records, a report
script and the top's sign-off configuration (its extra benches), and no
input of the layout, so make rebuilt nothing. There
``make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release`` ran the
sign-off of both levels with the release bars and every own check, in
69 minutes. Both layouts equal those of run signoff-power-1 (the final DEF
files of both levels are the same byte for byte).

::

   SIGNOFF PASS bsr_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 2549 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL bsr_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The partition meets every release bar, and the top every one but the mutant
check: a release run counts the locked slice testbench alone, which catches
24 of the 30 mutants drawn on the 1.1 RTL, where the bar is 26. The extra
benches that catch three more count only outside a release. Both levels'
``record`` checks passed against the figures of run signoff-power-1, and
every own check passed::

   figures: ... power_mw=18.105 ... setup_slack_ns=0.041845 hold_slack_ns=0.000613 ...
   figures: ... power_mw=110.35 ... setup_slack_ns=0.077863 hold_slack_ns=0.001587 ...
   POWER SUMMARY PASS: 110.346 mW for the block, of which design-set 31.346 mW

So release 1.1 was not declared. The verification page (section Mutants)
lists the survivors and the three ways tried to meet the bar.
