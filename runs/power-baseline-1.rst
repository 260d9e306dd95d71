power-baseline-1
================

The sign-off power of release 1.0 split into its parts, as the baseline for
the release that lowers power. The breakdown read the build folder of run
release-1 (commit bc12e7b) without writing into it, with the scripts of
commit 187db31::

   make power-summary BUILD=<release-1 build> POWER_OUT=build/reports \
     POWER_RUN=release-1 POWER_COMMIT=bc12e7b POWER_SUMMARY=runs/power-baseline-1.json
   make power-breakdown-broken BUILD=<release-1 build> POWER_OUT=build/reports
   make power-summary-broken BUILD=<release-1 build> POWER_OUT=build/reports

Both levels and the summary passed in 23 s, every sum within 0.01 mW of the
sign-off figure that it answers to::

   POWER BREAKDOWN PASS: bsr_partition: 28.343 mW, of which design-set 16.343 mW; every sum within 0.01 mW; ...
   POWER BREAKDOWN PASS: bsr_top: 174.954 mW, of which design-set 30.581 mW; every sum within 0.01 mW; ...
   POWER SUMMARY PASS: 174.954 mW for the block, of which design-set 95.954 mW; ...

The clock gates and clock tree found by the walk from the clock ports give
0.9585 mW in the partition and 3.5919 mW at the top, equal to sign-off's
``clock_power_mw``, and the registers, other logic and macros equal its
``sequential_``, ``combinational_`` and ``macro_power_mw`` as well. Both
broken targets passed: the breakdown failed on a folder without the
activity, on a table cut in a row, on an ICG swapped for an unknown cell,
on a report without ``clock_power_mw`` and on a total raised by 0.5 mW, and
the summary failed on a partition breakdown of another run.
``runs/power-baseline-1.json`` is the summary that the first command wrote.

Breakdown
---------

Design-set power is what a level's own cells draw by Liberty and the
workload's activity, that is ``power_mw`` less the specification's SRAM
figures and, at the top, the partitions' own totals. The block's column
counts four partitions and the top.

.. list-table:: Power at TT on the workload, in mW (release-1)
   :header-rows: 1

   * - Row
     - Partition
     - Top
     - Block
   * - Total (``power_mw``)
     - 28.343
     - 174.954
     - 174.954
   * - Partitions, 4 x 28.343
     -
     - 113.373
     -
   * - SRAM figures of the specification
     - 12.000
     - 31.000
     - 79.000
   * - Design-set power
     - 16.343
     - 30.581
     - 95.954
   * - SRAM pins, internal and switching
     - 11.203
     - 18.178
     - 62.988
   * - of which clock pins
     - 11.189
     - 18.176
     - 62.933
   * - SRAM leakage
     - 0.387
     - 0.773
     - 2.320
   * - Registers, internal and switching
     - 2.611
     - 7.690
     - 18.132
   * - of which clock pins, estimate
     - 1.761
     - 7.564
     - 14.608
   * - Clock gates
     - 0.005
     - 0.002
     - 0.021
   * - Clock tree
     - 0.953
     - 3.588
     - 7.400
   * - Other logic
     - 1.175
     - 0.323
     - 5.023
   * - Standard-cell leakage
     - 0.011
     - 0.026
     - 0.069

The partition has 5,135 registers, 7 clock gates and 241 clock tree cells
(240 buffers and the port clock mux), the top 8,128, 4 and 319.

The SRAM clock pins draw 62.9 mW, two thirds of the block's design-set
power. The kit's SRAM views charge 1.345 pJ on every edge of a clock pin,
whether or not the SRAM is accessed, and the workload clocks every SRAM on
every cycle. The data, address and enable pins add only 0.013 mW a
partition and 0.003 mW at the top. The register clock pins come next with
about 14.6 mW, then the clock tree with 7.4 mW. The registers' data pins
and outputs (3.5 mW) and all other logic (5.0 mW) are small beside them.

.. list-table:: SRAM clock pins, in each partition and at the top (release-1)
   :header-rows: 1

   * - Instance
     - Pin
     - Clock
     - MHz
     - mW
   * - ``u_grid_banks.g_bank[0].u_regfile.u_macro``, ``g_bank[1]``
     - ``rclk``
     - ``core_clk``
     - 1,126.1
     - 3.029 each
   * - ``u_grid_banks.g_bank[0].u_regfile.u_macro``, ``g_bank[1]``
     - ``wclk``
     - ``port_clk``
     - 390.6
     - 1.051 each
   * - ``u_mac_array.u_codebook.u_macro``
     - ``clk``
     - ``core_clk``
     - 1,126.1
     - 3.029
   * - the top's six SRAMs (``u_beam_path.u_beam_sum`` two, ``u_beam_select``,
       ``u_power_avg``, ``u_section_queue`` two)
     - ``clk``
     - ``core_clk``
     - 1,126.1
     - 3.029 each

The frequencies are half the toggle rates of the workload's activity. The
workload runs ``core_clk`` at 0.888 ns, as sign-off's period item says, so
the figures are 0.1% above those at 1.125 GHz.

Units
-----

.. list-table:: Design-set power of the ten largest units, in mW (release-1)
   :header-rows: 1

   * - Partition unit
     - mW
     - Top unit
     - mW
   * - ``u_grid_banks``
     - 9.061
     - ``u_section_queue``
     - 8.252
   * - ``u_mac_array``
     - 6.838
     - ``u_beam_path.u_beam_sum``
     - 7.324
   * - cells of ``bsr_partition`` itself
     - 0.167
     - ``u_beam_path.u_beam_select``
     - 4.217
   * - ``u_ingress``
     - 0.162
     - ``u_beam_path.u_power_avg``
     - 3.873
   * - ``u_core_reset``
     - 0.048
     - cells of ``bsr_top`` itself
     - 1.998
   * - ``u_malformed_sync``
     - 0.024
     - ``u_egress``
     - 1.967
   * - ``u_saturated_sync``
     - 0.024
     - ``u_registers``
     - 1.409
   * - ``u_port_clock_mux``
     - 0.007
     - ``u_aligner``
     - 0.768
   * - ``u_core_reset_port``
     - 0.005
     - ``u_reg_port``
     - 0.214
   * - ``u_port_reset``
     - 0.005
     - ``u_beam_path.u_recompress``
     - 0.159

The cells of a level itself are its registers outside every unit
(``air_time_q`` at the top, for example) and the gates that feed them. Each
unit holds its SRAMs, so the first two of the partition and the first
four of the top are mostly SRAM clock pins. Without their SRAMs,
``u_mac_array`` draws 3.68 mW and ``u_grid_banks`` 0.63 mW, and the top's
units 1.93 mW (``u_section_queue``), 1.01 mW (``u_beam_sum``), 1.06 mW
(``u_beam_select``) and 0.71 mW (``u_power_avg``). The cells with made-up
names (gates, clock and repair buffers) are shared among the units they
feed, 1.68 mW of ``u_mac_array`` and 0.72 mW of ``u_section_queue`` among
them.

Before and after
----------------

The table of the breakdown is the before column of the next release. After
its sign-off, run ``make power-summary`` with
``POWER_BEFORE=runs/power-baseline-1.json`` to get every row of the block
and of both levels before and after, with the change.

Not checked
-----------

* The SRAM figures are estimates. The SRAMs are the kit's abstract
  memories, whose Liberty gives a fixed energy on each clock edge, and the
  specification's figures are added on top by sign-off.
* The workload's activity comes from a run without cell delays, so glitch
  power is not in any figure.
* The register clock pins are an estimate from the kit's Liberty at 20 ps
  input transition, with the states of the other pins weighted by their
  duty in the workload as if independent. On the registers whose other pins
  never toggle the estimate gave 0.0669 mW against the table's 0.0669 mW in
  the partition (94 registers) and 1.6955 mW against 1.6946 mW at the top
  (1,327). At 10 ps and 40 ps the partition's estimate is 1.788 mW and
  1.759 mW.
* A made-up cell that feeds several units is shared in equal parts, not by
  its load.
* The breakdown read sign-off's reports of release-1 and ran no power
  analysis of its own, so it checks the split but not sign-off's figures.
