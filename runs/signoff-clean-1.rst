signoff-clean-1
===============

The first run of ``make signoff`` from a clean clone of commit 2e92091, with
an empty build folder, 8 layout threads and 8 sign-off jobs. It took 94
minutes: 17 for the layout of both levels, 19 for the partition's sign-off,
54 for the top's and the rest for the own checks. It failed, and was
followed by signoff-clean-2.

What failed
-----------

The partition failed ``electrical`` at SS in every mode. One scan enable
net, which placement's repair had left driving 95 flops across the MAC
columns of the narrowed partition, reached 369 ps of slew at its far end
against the 320 ps limit::

   fail slew/func/SS: 96 pins over; worst u_grid_banks.read_data_q[98]$_DFF_P_/SE 0.3694 ns (at most 0.32)

The layout's own timer read 93 ps on the same net and the same parasitics,
so neither repair nor the post-route stage saw it. Placement's repair now
holds every net to a fanout of 32 (commit c45df8b), and a trial of the
partition (e7) then passed ``electrical``, ``slack`` and ``clocks``.

Both levels failed ``record``, because the outline, the cell area and the
slack had moved since runs/signoff.csv was written, and the top failed
``levels`` because the partition's report failed. The next run renews the
figures with ``--record``.

Two own checks failed. ``check-final`` counted 8 partition SE pins as not
driven from ``scan_en``, because repair had built part of the enable tree
from inverter pairs, which the check did not follow. The check now counts
the inverters on the way and fails only on an odd count (commit after
c45df8b, ``make scan-enable-broken`` shows it failing on one enable pin
behind an inverter). ``flat-timing`` failed hold at FF by 0.1 ps on the
write enable of a beam bank at the top::

   u_beam_path.u_beam_sum.g_bank[0].u_ram.u_macro/we_in (fakeram_256x64)  239.6  239.5   -0.1 (VIOLATED)

The top's own sign-off had its hold at +0.6 ps, so flat timing reads that
path 0.7 ps worse. The top's post-route stage now repairs hold under 1.5 ps
rather than 0.5 ps.

What passed
-----------

Every other check of the sign-off command passed on both levels: slack with
partition setup +48.7 ps and hold +0.6 ps and top setup +108.5 ps and hold
+0.6 ps, electrical at the top, clocks, drc, lvs, ir, mutants and the rest.
The own checks hold-fix-area, clock-latency, scan-flush, scan-flush-top,
reset-check and reset-check-netlist passed, as did the reports.
