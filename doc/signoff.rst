Sign-off
========

hesdin-bsr is signed off by the sign-off command ``signoff``, in the
``func``, ``shift`` and ``capture`` modes at every corner, on
``signoff/bsr_partition.toml`` and then on ``signoff/bsr_top.toml``. Only
the verdict ``SIGNOFF PASS`` counts as signed off. The project's own
checks cover the targets that the command does not measure. Items that fail
stand in ``signoff/pending``, one row each, with their figure and cause.
The list is empty.

Running it
----------

From a clean checkout, run::

   make signoff

This builds both levels to GDS (synthesis, floorplan, scan, placement,
clock tree, routing, the post-route repair, fill and the partition's routed
views) and writes the design files with the core period into
``build/designs/`` (the constraints page, section Clocks and modes). It then
runs the sign-off command on the partition and then on the top, whose level
check reads the partition's report, and then every own check below and the
reports that the run record quotes (``hold-paths``, ``cell-classes``,
``cells-by-unit``, ``clock-pins``, ``worst-paths`` and ``power-summary``).
The power summary also fails when the energy per resource block is more
than 5% from release 1.2's 37.445 nJ (``runs/release-1.2-energy.json``).
Every step runs even when one before it fails, and the target fails at the
end if any did.

A single level or check can be run alone, for example
``signoff run signoff/bsr_top.toml --only slack --out build/signoff-slack``,
once ``make design-files`` has written the design files that the
configurations read. Give each partial run a folder of its own, because a
run empties its folder first and the top reads the partition's report from
``build/signoff/bsr_partition/``.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
     - Limit
   * - ``check-final``
     - the routed layout check of both levels: routed utilization of the partition, channels of the top, SLVT share, macros, pins, grid, scan chains and scan enable
     - 53% to 55% (target 54%), channels at most 12 um, SLVT at most 25%
   * - ``hold-fix-area``
     - hold-fix cells over the standard-cell area of each level, and the cells each mode and corner needs
     - under 8% a partition, 10% at the top
   * - ``hold-paths``
     - hold-fix cells of each level by path class and by the mode and corner of their worst path, the global-route estimate of the worst hold endpoints at FF against extraction, and the partitions' boundary at the top
     - none, a report that fails on an unreadable estimate or path
   * - ``flat-timing``
     - setup and hold of both levels' routed netlists linked flat, each on its own parasitics, in every mode at SS, TT and FF
     - slack 0 or better
   * - ``clock-latency``
     - core_clk and port clock insertion and skew over both levels, and the SRAM clock leads
     - 595 ps, 100 ps over the hierarchy, 80 ps in a partition; 350 ps and 80 ps
   * - ``scan-flush``, ``scan-flush-top``
     - a pattern shifted through the 4 chains of the routed partition and the 20 chains of the whole hierarchy in ``shift``, from X
     - every bit out as shifted in
   * - ``reset-check``, ``reset-check-netlist``
     - no control output unknown after reset, on the RTL and on the synthesized and routed netlists of both levels, four-state
     - no X

Each has a ``-broken`` target that damages a copy of its input and passes
only when the check fails on it: a hold cell area of 14.6%, a channel of
22 um, a partition clock buffer swapped for a hold cell, a net taken out of
the parasitics, two scan inputs swapped, a reset pin tied off, and an
unreadable line in the estimated hold slacks.

The hold-fix area counts every instance named ``hold<N>`` and every ``HB``
cell. The layout takes the hold buffers for hold repair alone, so both name
the same cells but for the few port buffers that hold repair sized. A cell is
needed in a mode and corner when the worst hold slack through it is below
its own delay there, or below the summed delay of the hold cells on that
path. Both figures overcount, because the driver takes up part of the delay
when a cell is removed.

Flat timing reads the top's constraints for each mode. The partition's
SRAM derates are carried over, its case analysis comes from the top's equal
settings on the same ports, and its port delays, drivers and loads are
dropped because real paths replace them. The top's bound on the raw resets
into the partitions cannot end a path in the flat design, so it is replaced
by a bound of two core periods (1,600 ps) through those pins, the sum of
the two levels' one-period bounds.

Results
-------

The results below are those of release 1.3.2 (run release-1.3.2) at
1.25 GHz, on a clean clone. Release 1.3.1's, 1.3's and 1.2's are in their
run records (``runs/release-1.3.1.rst``, ``runs/release-1.3.rst`` and
``runs/release-1.2.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``signoff`` on ``bsr_partition``
     - SIGNOFF PASS, 29 checks; setup +37.7 ps, hold +0.6 ps; mutants 28 of 30 and 19 of 20
     - release-1.3.2
   * - ``signoff`` on ``bsr_top``
     - SIGNOFF PASS, 30 checks; setup +21.8 ps, hold +1.9 ps; mutants 27 of 30 and 19 of 20
     - release-1.3.2
   * - ``check-final``
     - pass: partition 54.31%, top 26 channels within 12 um, SLVT 3.6% and 5.6%
     - release-1.3.2
   * - ``hold-fix-area``
     - pass: partition 1.00% (494 cells), top 1.28% (772 cells)
     - release-1.3.2
   * - ``flat-timing``
     - pass in every mode and corner, setup +13.7 ps at SS, hold +0.6 ps at FF
     - release-1.3.2
   * - ``clock-latency``
     - pass: core_clk 391.2 ps and 37.8 ps at SS, 16.4 ps in a partition; port clocks 208.1 to 209.7 ps and 7.0 ps
     - release-1.3.2
   * - ``scan-flush``, ``scan-flush-top``
     - pass on 4 and 20 chains
     - release-1.3.2
   * - ``reset-check``, ``reset-check-netlist``
     - pass on the RTL and on four netlists
     - release-1.3.2
   * - ``power-summary``
     - pass: design-set power 33.613 mW, energy per RB 36.141 nJ, 3.48% under release 1.2's 37.445 nJ
     - release-1.3.2

What the checks leave out
-------------------------

* LVS traces the GDS's metal and vias to the cells' pins. The kit has no LVS
  deck, so no device is extracted, and the SRAMs are taken as their LEF pins.
* DRC samples 36 of the partition's 90 windows and leaves markers in rules
  that stock blocks break too.
* Paths through the SRAMs are estimates, because their views are typical
  only.
* The scan flush and the reset checks have no delays (``-nospecify``), so
  races on the clock trees are not simulated. All resets are released
  together in the reset checks.
* The per-mode hold-fix figures are estimates, and only the total is held to
  the limit.
* The layout's own extraction reads nets into the partitions up to 1.1 fF
  heavier than sign-off's (hold-repair-1). Only the post-route stage and the
  routed views time the wires as sign-off extracts them, so the figures that
  the other stages, the hold-fix area and the hold-path report print can
  differ from sign-off's by a few picoseconds.

Power breakdown
---------------

The sign-off power check gives one total for each level. ``make
power-breakdown`` splits it, so that you can see where a change to the
design saves power. For each level it reads sign-off's report, its power
table of every instance and the workload's activity, the routed netlist and
the SRAM figures of the level's limits file, and writes
``reports/power_<level>.txt`` and ``.json`` in the build folder. To read
another build without writing into it, give it as ``BUILD`` and set
``POWER_OUT`` to a folder of your own. ``make power-summary`` then adds four
partitions to the top and writes ``power_summary.json``, and with
``POWER_BEFORE`` set to an earlier summary it prints each row before and
after.

A level's total is the sum of the partitions (at the top, each at the total
of its own run), the specification's SRAM figures, which sign-off adds to
each SRAM, and the design-set power that the level's own cells draw by
Liberty and the workload's activity. Only the last changes with the design,
and it is split as follows.

.. list-table:: Rows of the design-set power
   :header-rows: 1

   * - Row
     - Cells
     - Power
   * - SRAM pins
     - SRAM instances
     - internal and switching, with the clock pins also given alone
   * - SRAM leakage
     - SRAM instances
     - leakage
   * - Registers
     - flops and latches
     - internal and switching, with an estimate for the clock pins
   * - Clock gates
     - ``ICG`` cells
     - internal and switching
   * - Clock tree
     - every other cell whose output carries a clock
     - internal and switching
   * - Other logic
     - all other cells, ties and fill among them
     - internal and switching
   * - Standard-cell leakage
     - every standard cell
     - leakage

A net carries a clock when a walk from the clock ports of the limits file
reaches it through any combinational cell, or through a clock gate from its
clock pin. The walk finds the test clock muxes and the buffers in front of
them, which a walk back through buffers from the clock pins misses. The
clock gates and clock tree must give sign-off's ``clock_power_mw``, the
registers its ``sequential_power_mw``, the other logic its
``combinational_power_mw``, and the SRAMs and partitions its
``macro_power_mw``. The breakdown fails when one of these, the internal,
switching and leakage sums or the total is more than 0.01 mW from sign-off's
figure. It also fails on a missing file or figure, a row that it can't read,
a cell of an unknown kind, and a table and netlist that differ in their
instances. ``make power-breakdown-broken`` and ``make power-summary-broken``
show these failures on damaged copies.

Each clock pin of an SRAM draws the Liberty energy of an edge at the toggle
rate of the workload. A register's clock pin energy depends on its input
transition and on the state of its other pins, so its estimate takes the
Liberty tables at 20 ps (``POWER_TRANSITION``) and weights each state by the
duty of the pins in the workload, taken as independent.

A cell with a hierarchical name belongs to the first level of its instance
path, or to the first two where the first, such as ``u_beam_path``, holds no
cell of its own. The registers outside every unit belong to the level
itself. A cell whose name synthesis or the layout made up is shared in equal
parts among the units whose named cells and outputs it feeds. At the top, a
partition's unit holds only the top's cells that drive it.

Each level's report also gives the other logic by unit, and the summary
gives the block's, with each unit of the partition counted four times. The
breakdown fails when the units miss the level's other logic by more than
0.01 mW, and the summary when the block's units miss its other logic by as
much or a unit's row can't be read. In ``make power-breakdown-broken`` a
fill cell whose internal power cancels a negative leakage, which every other
sum lets through, fails the breakdown, and in ``make power-summary-broken`` a
unit of the partition raised by 0.005 mW or given as text fails the summary.

The figures rest on the kit's abstract SRAM views and on activity without
glitches, so they are estimates. Run power-baseline-1 gives them for
release-1 and keeps them in ``runs/power-baseline-1.json``.
