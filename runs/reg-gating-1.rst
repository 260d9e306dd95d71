reg-gating-1
============

The synthesis of both levels before and after the register clock gates of
release 1.1 (plan, section Clock gating). The run before used commit 9c93567
(release 1.0 and its records), the run after commit d39d145, and both read
the partition through the slow timing view of the routed partition of
release-1. The commands were::

   make synth BUILD=build
   make bsr_partition-equiv bsr_top-equiv BUILD=build
   make sim BUILD=build
   make gate-duty gate-duty-broken BUILD=build
   signoff run signoff/bsr_top.toml --only design,bench,coverage,mutants --out <own folder>

Every slack below rests on ideal clocks and an estimate of the wires, and the
SRAM paths on typical-only views, so all of them are estimates.

Cause
-----

In release 1.0, every register that holds its value behind an enable was
clocked in every cycle and had a hold mux in front of its data pin, because
the library has no flop with an enable. At the top this took most of its
``AO`` cells. The power check of release-1 at TT gave 7.70 mW to the top's
registers and 3.59 mW to its clock tree, and 2.62 mW and 0.95 mW to a
partition's. Placed, the block held 119,720 cells against the specification's
108,000.

Fix
---

Each bank of 8 or more flops with an enable now has a clock gate whose enable
is exactly its load condition. The top has 96 new gates in front of 4,689
flops, and the partition one in front of the 48 flops of the last held sum
in ``psum_out``. The plan lists them, and the banks left as they were with
their reasons.

Results
-------

.. list-table:: Synthesis
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Cells (the top's own)
     - 19,401
     - 19,215
     - 30,670
     - 24,390
   * - Flops
     - 5,135
     - 5,135
     - 8,128
     - 8,128
   * - Clock gates
     - 7
     - 8
     - 4
     - 99
   * - ``AO`` cells
     - 2,906
     - 2,986
     - 6,309
     - 3,639
   * - ``OA`` cells
     - 1,084
     - 1,011
     - 3,159
     - 2,350
   * - ``AOI`` and ``OAI`` cells
     - 698
     - 630
     - 1,603
     - 960
   * - Inverters
     - 5,459
     - 5,423
     - 7,127
     - 5,262
   * - Area of the standard cells
     - 2,936.9 um2
     - 2,925.3 um2
     - 4,596.6 um2
     - 3,988.7 um2
   * - ``core_clk`` worst at registers, synthesis (120 ps tighter clock)
     - -66.1 ps
     - -44.8 ps
     - -66.9 ps
     - -51.3 ps
   * - ``core_clk`` total negative slack, synthesis
     - -3,198.5 ps
     - -2,279.9 ps
     - -2,275.4 ps
     - -3,162.3 ps
   * - Worst setup slack at a gate's ``ENA``, OpenSTA
     - +459.9 ps
     - +455.2 ps
     - +444.7 ps
     - +376.6 ps

The top's worst path after the change lies in ``beam_sum``'s scaling, which
the change does not touch. Its total negative slack grew by 887 ps while the
worst path improved. Synthesis estimates a later clock behind each clock gate,
which moves slack between paths that start and end on either side of a gate,
and the clock trees of a new layout will decide these paths. The latest gate enable is that of ``send_base`` in
the egress (``launch``). OpenSTA timed the synthesized netlists with the
functional constraints, the SS libraries and no wires.

.. list-table:: Cells by unit at synthesis (``make cells-by-unit`` counting)
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_beam_path.u_power_avg``
     - 6,726
     - 5,528
   * - ``u_egress``
     - 4,659
     - 2,913
   * - ``u_registers``
     - 3,959
     - 2,864
   * - ``u_beam_path.u_beam_sum``
     - 3,325
     - 2,725
   * - ``u_aligner``
     - 3,016
     - 2,566
   * - ``u_section_queue``
     - 2,828
     - 2,340
   * - ``u_beam_path.u_beam_select``
     - 2,112
     - 1,861
   * - ``u_beam_path.u_recompress``
     - 1,887
     - 1,463
   * - ``bsr_top`` itself and its start tag gate
     - 1,504
     - 1,463
   * - ``u_reg_port``
     - 537
     - 550
   * - Top, total
     - 30,660
     - 24,380
   * - ``u_mac_array.g_column`` (partition)
     - 9,660
     - 9,476
   * - ``u_mac_array.u_psum_out`` (partition)
     - 576
     - 560
   * - ``u_ingress`` (partition)
     - 1,475
     - 1,513
   * - ``u_grid_banks`` (partition)
     - 1,093
     - 1,075
   * - Partition, total
     - 19,398
     - 19,212

The MAC columns, ``u_ingress`` and ``u_reg_port`` did not change, so their
differences come from synthesis alone. The partition's gain of 186 cells is
therefore mostly not the gate's.

In the workload (58,416 cycles) no new gate is open in more than 1.84% of
its cycles (``u_registers.u_rdata_gate``, on the testbench's register reads).
The gates in front of the widest banks open once an RB or less:
``u_aligner.u_start_gate`` (211 flops) 12 times and each egress buffer entry
(128 flops) 39 times. Weighted by the plan's figures for a flop's and a
gate's clock energy, this gives about 4.3 mW less at the top and 0.04 mW less
in each partition at TT. The estimate leaves out the clock tree buffers
behind the gates and the data toggles of the hold muxes, and the sign-off
power check of a new layout has not been run.

Checks
------

* Equivalence of each synthesized netlist with its own RTL: both levels
  equivalent (exit 0), in 11 s for the top and 14 s for the partition.
* Equivalence of the new partition netlist with the RTL of release 1.0:
  equivalent (exit 0) in 2.2 minutes, so the partition's function is proved
  unchanged. The same check of the top stayed undecided, with 1,637
  registers left without a partner. It stayed undecided when the checker was
  also allowed to read a clock gate as the enable of its flops, and again
  with the resets held for 40 cycles, when it ran out of its budget after
  23 minutes. That the top's function is unchanged therefore rests on the
  testbench alone.
* Testbench: all eight runs pass in Verilator and in the four-state
  simulator, after each unit and on the final RTL, with ``rb_cycles`` 1,344
  as before.
* Sign-off on the top's RTL: design, bench, coverage and mutants pass.
  Coverage gives 98.64% of lines and 96.77% of branches (98.7% and 97.2%
  in release-1). Mutants give 26 of 30 over all modules and 19 of 20 in
  control logic (27 and 18 in release-1). The new survivor is bit 14 of the
  increment of partition 0's ``AHEAD_DROPPED`` counter stuck at 1. The
  testbench drops ahead banks only on ports 1 and 2, so that counter never
  moves, and the miss is the testbench's. The other four survivors are those
  that the verification page lists.
* Unit testbenches ``top_control_tb``, ``beam_path_tb``, ``mac_array_tb`` and
  ``partition_tb`` pass in the four-state simulator. ``top_control_tb``
  first failed twice on a race of its own stimulus at the clock edge,
  which its commit describes.
* ``make gate-duty-broken`` passed: the report failed on a run cut before
  ``BENCH PASS`` and on a line it could not read.

Verilator warns ``MULTIDRIVEN`` on the ten packed arrays whose lanes are
written by processes on different gated clocks. They simulate as written,
and both simulators agree on every run.

Not run: the layout of either level, and with it the clock trees behind the
new gates, hold, the sign-off timing, power, gate-level simulation,
crossings and structure checks, the scan flush and the reset checks of the
netlists. The integration notes' count of 32 clock gates on ``scan_en``
belongs to signoff-views-1 and changes with the next layout.
