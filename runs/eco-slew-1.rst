eco-slew-1
==========

The top's post-route stage run again on the routed top of signoff-clean-2,
with the fixes that its electrical failure called for, followed by the
finish and the top's whole sign-off run. The partition, its views and its
sign-off report are those of signoff-clean-2, unchanged. The stage and the
finish ran with the stage scripts of the commits named below, on 8 threads,
in build folders of their own (``fix2``, ``fix3``).

Cause
-----

signoff-clean-2 failed the top's ``electrical`` check on 7 pins of the
``test_mode`` net into ``u_part1``, an ``INVx1`` driving about 80 um, at
351 ps against 320 ps. Every mode holds ``test_mode`` constant, and the
layout tool's timer gives a net under case analysis no real slew: 45 ps on
the same net and parasitics, and 351 ps once the case analysis was lifted.
Repair had therefore never seen it.

First try
---------

The stage now frees the inputs that a mode holds constant (14 here) while it
counts and repairs slew, load and fanout, and holds them again for timing
(commit 82bee74). It found 5 failing pins, and one round mended them and 25
hold ends under the top's 1.5 ps margin, with 26 changed cells and 52 nets
routed again. Sign-off's electrical check still failed by 0.2 fs, because
repair had aimed exactly at the limit::

   fail slew/func/SS: 2 pins over; worst rebuffer13/A 0.3202 ns (at most 0.32), u_part2/scan_en 0.32 ns (at most 0.32)

Fix
---

The stage's repair now aims a tenth under each slew and capacitance limit
(commit 3fe46c5). On the same routed top it resized 2 cells, inserted one
buffer and repaired the hold ends, with 28 changed cells and 55 nets routed
again, and no router violation::

   FLOW eco: before slew fails 5
   FLOW eco: round 1 28 new or changed cells legalized, 34719 cells held
   FLOW eco: round 1 0 router violations, 55 nets routed, wires of 0 other nets changed
   FLOW eco: round1 hold at fast worst 1.6 ps, 0 endpoints under 1.5 ps
   FLOW eco: round1 slew fails 0

The routed top then holds 34,747 cells, 569 of them hold cells (0.81% of the
cell area).

Sign-off
--------

The top's whole sign-off run on the repaired layout, with the partition's
report of signoff-clean-2 (``signoff run --record signoff/bsr_top.toml``,
8 jobs, 62 minutes beside a CI run), ends in ``SIGNOFF PASS`` with 28
checks; ``lock`` was not applicable, because the run was made in a working
copy that has no lock folder beside it::

   PASS  electrical   19 of 19 items passed, 663 s
   PASS  slack        69 of 69 items passed, 671 s
   PASS  drc          3 of 3 items passed, 3694 s
   figures: ... setup_slack_ns=0.092396 hold_slack_ns=0.001217 ...
   SIGNOFF PASS bsr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The own checks then passed on the same build: flat timing in every mode and
corner (setup +39.9 ps at SS, hold +0.6 ps at FF), clock latency (core_clk
383.2 ps and 77.2 ps of skew at SS), check-final, hold-fix area (569 cells,
0.84%), the scan flush of all 20 chains and the reset check of the
netlists. The partition's own checks are those of signoff-clean-2.

This is not a fresh ``make signoff``: the stages before the post-route
stage come from signoff-clean-2, whose commit they have not changed since.
