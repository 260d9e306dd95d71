synth-partition-1
=================

The first synthesis of ``bsr_partition`` with ``MAC_COLUMNS`` = 4, from the
working tree on commit ccb8f24 with the partition RTL not yet committed. The
commands were::

   make synth
   make bsr_partition-equiv
   make BUILD=/tmp/syn/lbuild bsr_partition-place_detail
   make BUILD=/tmp/syn/lbuild bsr_partition-equiv-layout
   make BUILD=/tmp/syn/lbuild bsr_partition-equiv-layout EQUIV_LAYOUT_STAGE=place_detail

Synthesis took about 17 s on 4 threads and the equivalence check 10 s.
Every slack below rests on an estimate of the layout with ideal clocks, and
the SRAM paths on their typical-only views, so all of them are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (plan 23,000)
     - 10,680, of which 3 SRAMs
   * - Registers
     - 2,067 (2,060 ``DFFHQNx1`` to ``x3``, 7 ``DFFASRHQNx1``), no ``DFFHQx4``
   * - Clock gates and test clock muxes
     - 3 ``ICGx1``, 1 ``AO22x2`` mux, as instantiated
   * - Threshold flavours
     - 8,129 RVT, 2,548 LVT (23.9%), no SLVT
   * - Area
     - 2,475.1 um2, of which 894.4 um2 SRAMs and 1,580.7 um2 cells
   * - ``core_clk`` by the tool's layout estimate
     - -50 ps with ideal clocks, -5 ps with its estimate of the trees
   * - ``core_clk`` at registers, ideal clocks, wires by fan-out
     - -63.1 ps
   * - ``port_clk`` at registers, same timing
     - +639.8 ps
   * - Equivalence with the RTL
     - equivalent (exit 0)

The core clock misses in the first multiplier stage of the MAC columns. The
worst path starts at the codebook word register, whose bits fan out to the
weight inputs of all the partial products of a column, and ends at the
product register after a 9 x 8 bit partial product and its adder tree::

   Endpoint u_mac_array.g_column[2].u_column.imag_low_by_imag[15]$_DFF_P_/D, slack -63.1331
   Startpoint u_mac_array.weight_word[47]$_DFF_P_/CLK, rising edge of core_clk
      62.4011    62.4011 v  2   2.1180  37.4300  u_mac_array.weight_word[47]$_DFF_P_/CLK -> QN (DFFHQNx1_ASAP7_75t_L)
      92.2669   154.6680 ^ 41  29.0753 170.4673  _13069_/A -> Y (INVx2_ASAP7_75t_L)
      90.8355   245.5035 v 45  30.8334 120.8739  _13070_/A -> Y (INVx3_ASAP7_75t_L)
   ...
                895.9473   arrival at u_mac_array.g_column[2].u_column.imag_low_by_imag[15]$_DFF_P_/D

A quarter of the path goes into the two inverters that drive 86 loads from one
weight bit. Copying the weight register once for each pair of partial products,
or adding a stage after the partial products, would remove the miss at the
source. The layout's repair buffers these nets too, and OpenSTA on the same
netlist without wire loads meets every path, so the miss may also close in
placement. The RTL is left as it is here. SLVT was tried once
(``SYNTH_VTS="RVT LVT SLVT"``) and missed by 18 ps, with 1,125 SLVT cells,
so it was not kept.

Raw reset bound
---------------

The first constraints bounded every path from ``rst_core_n`` and
``rst_port_n`` to one core period. Synthesis then spent its effort on a path
from ``rst_core_n`` to the ``rx_tready`` register through the reset bypass and
the ingress control logic::

   Endpoint u_ingress.rx_tready$_DFF_PN0_/D, slack -491.6778
   Startpoint rst_core_n

Case analysis on ``test_mode`` does not shut that path in OpenSTA either,
which timed it at -295.9 ps on the same netlist. Synthesis builds the bypass
mux in one ``OA222x2`` as ``(!test_mode | r) & (test_mode | s) & (r | s)``,
with ``r`` the inverted raw reset and ``s`` the synchronized one. The
consensus term ``(r | s)`` guards against a glitch, and it keeps an arc from
the raw reset that the timer cannot see as shut. The bound now ends at the asynchronous pins of the
registers, and the bypass paths are timed in the test modes, where they are
real.

.. list-table::
   :header-rows: 1

   * - Reset bound
     - Worst slack, synthesis
     - Worst slack, OpenSTA without wires
   * - every path from the raw resets
     - -491.7 ps (``rst_core_n`` to ``rx_tready``)
     - -295.9 ps (same path)
   * - to asynchronous pins only
     - -63.1 ps (MAC column, above)
     - met

Checks
------

The equivalence check proved the netlist equal to the RTL, with ``scan_en``
held at 0, ``scan_out`` taken off both designs, registers matched freely and
glitches on clocks and resets not looked for. Its certificate was checked, and
the checker exited with 0.

To see it fail, one ``AND2x2`` of a copy of the netlist was changed into an
``OR2x2``. The checker then reported a difference at ``psum_beam[1]`` and
exited with 1, and ``make bsr_partition-equiv`` on that copy stopped with an
error.

The same netlist was then placed in a separate build folder
(``make BUILD=/tmp/syn/lbuild bsr_partition-place_detail``), and
``make bsr_partition-equiv-layout`` proved both the scan-swapped netlist after
global placement and the stitched one after detailed placement equal to the
RTL, with 766 tap cells ignored. The layout netlists in ``build/`` itself come
from an older synthesis and RTL, and the checker found them different from the
present RTL, as expected.

The early sign-off run (``signoff run signoff/bsr_partition.toml --early``)
on the synthesized netlist passed sdc (30 items), constrained (26) and
exceptions (3), with 7,335 endpoints timed. On the stitched DEF after
detailed placement from the separate build folder it passed the same checks
and the tap rule, with 13,527 endpoints timed, the scan paths among them.
Both runs were made in a copy of the project with a draft of
``designs/bsr_partition.json`` and the port budgets added to the
configuration as ``[[timing.port]]`` entries, because the project has neither
yet. The lock check did not run there.

Not checked here: hold, the clock trees, parasitics and every layout figure.
Synthesis warns that after power-up ``bank_ready`` and other outputs can be
unknown in a four-state simulation of the gates, from registers without a
reset (``bank_drop_q`` and others). That is for the four-state reset
simulation to judge.
