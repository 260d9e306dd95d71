Run eco1-1: functional ECO 1 on the routed top of release 1.1
==============================================================

Run eco1-1 is ``make eco eco-pictures PNR_THREADS=8`` in a clean clone at
commit 4134087, after ``make signoff-layout`` had built both levels there from
the frozen files. The start check passed on the top's final DEF (SHA-256
``527a45f1...``, the value in ``runs/release-1.1-top-def.sha256``), and the
ECO stage took 103 s. The check fails on a copy of that DEF with one
coordinate changed (run eco-start-1, ``make eco-start-broken``: ``is not
the top's layout of release 1.1 (sha256 934af38a...)``). The layout figures of this page come from its reports
in ``build/eco1/bsr_top/reports/``.

The change
----------

The aligner of 1.0 and 1.1 applied the stale and ahead rules before it
looked at whether a partition took part, so a bank from a partition out of
``ENABLE`` or with its port in reset was counted in ``STALE_DROPPED`` or
``AHEAD_DROPPED``. ``eco/aligner.patch`` puts the return of such a bank first:

.. code-block:: diff

   -    assign stale[n] = offer[n] && stale_seen[n];
   -    assign ahead[n] = offer[n] && !stale_seen[n] && ahead_seen[n];
   -    assign idle_drop[n] = offer[n] && !stale_seen[n] && !ahead_seen[n] && !taking_part[n];
   +    assign idle_drop[n] = offer[n] && !taking_part[n];
   +    assign stale[n] = offer[n] && taking_part[n] && stale_seen[n];
   +    assign ahead[n] = offer[n] && taking_part[n] && !stale_seen[n] && ahead_seen[n];

The union of the three drops is the same before and after, so ``bank_drop``
and the command spacing (``blackout``) do not change. Only the next state of
the eight event registers ``stale_dropped[N]`` and ``ahead_dropped[N]``
changes: it is ANDed with ``taking_part[N] = enable[N] & port_up[N]``.

The gates were written from this diff, not copied from a resynthesized
netlist. ``enable[N]`` and the synchronized ``port_up[N]`` are registers that
keep their value on QN inverted, so ``eco/eco1.tcl`` adds for each partition a
NOR2 of the two QN nets and, in front of each event register's D pin, an AND2
of the old next-state net and that NOR2. The patched RTL was synthesized with
the top's own synthesis script (``build/eco1/synth/synth.v``), and sign-off's
``equiv`` and ``rtl`` checks compare the ECO'd netlist with it and with the
patched RTL (run signoff-eco1-1).

Cells and nets
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Names
   * - Gates added
     - 12
     - ``eco1_taking_part_N_gate`` (NOR2x1, RVT), ``eco1_stale_dropped_N_gate``
       and ``eco1_ahead_dropped_N_gate`` (AND2x2, RVT)
   * - Hold-fix and other repair cells
     - 0
     - no path through the change missed, so nothing was repaired
   * - Start cells moved, removed or resized
     - 0
     - every other cell was LOCKED while the new gates were legalized
   * - Fill that gave way
     - 11
     - listed in ``reports/eco1_fill.txt``; sign-off's frozen check counts
       no fill
   * - Fill added around the gates
     - 22
     - ``eco1_fill_*``, in the gaps that the gates left
   * - Nets touched
     - 28
     - the 8 old next-state nets, the 4 ``enable`` and 4 ``port_up`` QN nets,
       4 ``eco1_taking_part_N`` and 8 ``eco1_*_dropped_N_next``
   * - Nets routed again
     - 28
     - exactly the touched nets; the router changed no other wire
   * - Router violations
     - 0
     -

Fill within 3 um and four rows of each gate's register was taken out
before legalization (308 cells) and put back under its own name wherever no
new gate overlapped it.

Paths through the change
------------------------

Worst slack at each changed pin, from ``reports/eco1_slack_before.txt`` and
``eco1_slack_after.txt`` (extracted as sign-off extracts; func mode, setup at
SS and hold at FF; the test modes give the same or more):

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS before, ps
     - Setup SS after, ps
     - Hold FF before, ps
     - Hold FF after, ps
   * - ``stale_dropped[0]/D``
     - 478.1
     - 444.8
     - 35.1
     - 36.9
   * - ``ahead_dropped[0]/D``
     - 478.1
     - 445.2
     - 24.6
     - 32.4
   * - ``stale_dropped[1]/D``
     - 470.7
     - 438.0
     - 38.1
     - 37.5
   * - ``ahead_dropped[1]/D``
     - 447.6
     - 419.3
     - 42.1
     - 44.2
   * - ``stale_dropped[2]/D``
     - 466.1
     - 438.5
     - 37.7
     - 39.3
   * - ``ahead_dropped[2]/D``
     - 462.1
     - 435.6
     - 25.6
     - 34.7
   * - ``stale_dropped[3]/D``
     - 479.1
     - 448.2
     - 27.4
     - 32.3
   * - ``ahead_dropped[3]/D``
     - 465.1
     - 436.5
     - 22.5
     - 32.2

The worst path into a changed register after the ECO, func at SS
(``reports/eco1_paths_after.txt``):

.. code-block:: text

   u_aligner.blackout[0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   513.9
   _26863_/Y (AND3x1_ASAP7_75t_R)                                578.7
   _26871_/Y (AND4x1_ASAP7_75t_R)                                654.7
   _38998_/Y (AND3x1_ASAP7_75t_R)                                713.6
   eco1_stale_dropped_0_gate/Y (AND2x2_ASAP7_75t_R)              749.0
   u_aligner.stale_dropped[0]$_DFF_P_/D                          749.0
                                                        slack    444.8 (MET)

The new paths from ``ENABLE`` and the port state are the shortest, hold at
FF from ``u_registers.enable[0]`` through the NOR2 and the AND2 (16.6 and
15.5 ps), and every one keeps at least 32.2 ps of hold. The whole design's
worst setup and hold were the same before and after in every mode and
corner to 0.1 ps (func: +72.0 / +1.6 ps before, +72.0 / +1.7 ps after, SS
setup and FF hold).

Picture
-------

.. image:: ../doc/pictures/bsr_top_eco1_region.png
   :width: 640
   :alt: the ECO's twelve gates and their new nets, marked over the cells next to the aligner's event registers

The region is 14 x 13 um around (213, 80) um, east of the partitions'
row. New gates and fill are marked green, the new nets yellow; the other
wires are hidden.

What was not checked
--------------------

* The ECO stage times only the changed pins and the design's worst slack in
  each scene; the whole design's sign-off is run signoff-eco1-1.
* The ECO stage's repair was not needed here. It was taken on a planted
  miss in run eco1-repair-1 (``make eco-repair-planted`` at commit 669b13e,
  on the same start): with the hold margin raised to 40 ps, seven of the
  eight changed registers missed (32.2 to 39.3 ps at FF), the repair put a
  hold buffer in front of each, and every changed pin ended at 44.2 ps or
  more, with 0 router violations and 35 nets routed again.
* No antenna check: the kit has no antenna rules.
* The scan-inserted hand-off netlist stays the one of 1.1's stitching; the
  ECO adds no scan cell.
