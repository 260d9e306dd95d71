eco-reference-1
===============

The top laid out from the RTL with both mends missed setup at sign-off on
the ``air_time`` inputs, which the post-route stage had read as met. Four
sign-off slack runs (``signoff run signoff/NAME.toml --only slack``) on the
layouts of ``make PNR_THREADS=8 signoff-layout`` show the cause and the fix.

Cause
-----

The port budgets of the constraints take a reference register from the
clock arrivals at the moment the constraints are read (``at_mean_arrival``).
The stage loader read them right after the database, before any wire was
annotated. In run top-slack-1 the post-route stage so timed the ``air_time``
inputs against a register behind the beam summation's data gate, whose late
clock at SS was 379.5 ps, where sign-off, reading the extracted wires, took
the egress register ``tx_tvalid`` at 391.1 ps. The stage read +2.8 ps on
``air_time[31]`` and repaired nothing::

   FLOW eco: before setup at slow worst 2.8 ps, 0 endpoints under 0 ps
   fail setup/func/SS: -0.002946 ns (at least 0), air_time[31] to air_time_q[31]$_DFF_P_/D

All 64 ``air_time`` inputs carry hold buffers, and sign-off read their hold
slack at FF from 15 to 26 ps, so their setup slack at SS lies between 0 and
20 ps.

Fix
---

1. The loader runs a stage's own step before it reads the constraints, and
   the post-route stage extracts the routed wires there, so its port
   budgets take their references from the extracted arrivals. On the
   routed top of top-slack-1 (a copy, in a scratch build folder) the stage
   then read -4.1 ps, repaired setup to +10.5 ps and hold at FF to +1.8 ps,
   and sign-off read +11.3 ps and +1.8 ps (run top-slack-2).
2. The partition's views changed a little with the first fix, and the
   top's layout with them. On the new top the stage read +1.3 ps and
   repaired nothing, and sign-off read -0.08 ps on ``air_time[16]`` (runs
   bsr_partition-slack-3 and bsr_top-slack-3), although the two reference
   registers lay within 0.2 ps of each other at SS. The stage now counts
   setup under 5 ps as failing, and aims its repair at its setup margin of
   10 ps as before. The partition's post-route stage reads 37.6 ps and
   repairs no setup, so its final DEF is unchanged by this (SHA-256
   ``53b9aab5...``). The top's stage repaired setup to +9.0 ps and hold at
   FF to +2.0 ps, and sign-off read +9.2 ps and +1.9 ps (run top-slack-4)::

      FLOW eco: round1 setup at slow worst 9.0 ps, 0 endpoints under 5 ps
      FLOW eco: round1 hold at fast worst 2.0 ps, 0 endpoints under 1.5 ps
      figures: period_ns=0.8 setup_slack_ns=0.00923 hold_slack_ns=0.001911

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Post-route stage, top, setup at SS
     - Sign-off setup / hold, top
     - Sign-off setup / hold, partition
   * - top-slack-1
     - mended RTL, loader as in release 1.3
     - +2.8 ps, nothing repaired
     - -2.9 / +1.8 ps
     - not run (partition equal to release 1.3's)
   * - top-slack-2
     - the same routed top, fix 1
     - -4.1 ps, repaired to +10.5 ps
     - +11.3 / +1.8 ps
     - not run
   * - bsr_top-slack-3, bsr_partition-slack-3
     - both levels again with fix 1
     - +1.3 ps, nothing repaired
     - -0.08 / +1.9 ps
     - +37.7 / +0.6 ps
   * - top-slack-4
     - both levels again with fixes 1 and 2
     - +1.3 ps, repaired to +9.0 ps
     - +9.2 / +1.9 ps
     - +37.7 / +0.6 ps (layout unchanged)

Not looked into: why the global-route stage's hold repair leaves the
``air_time`` inputs 15 to 26 ps of hold slack at FF, which costs them more
setup slack at SS than the post-route stage's repair then wins back.
