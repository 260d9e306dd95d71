synth-top-1
===========

The first synthesis of ``bsr_top`` with ``MAC_COLUMNS`` = 4, from the working
tree on commit ccb8f24 with part of the top RTL not yet committed. The four
partitions are read through the slow timing view that the layout wrote from
place-partition-1 (``build/bsr_partition/views/bsr_partition_slow.lib``), so
the top sees an older partition netlist than synth-partition-1. The commands
were::

   make synth
   make bsr_top-equiv

Synthesis took about 40 s on 4 threads and the equivalence check 18 s. Every slack below
rests on an estimate of the layout with ideal clocks, and the SRAM paths on
their typical-only views, so all of them are estimates.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells of its own (plan 16,000)
     - 28,518, besides 6 SRAMs and 4 partitions
   * - Registers
     - 7,838 (7,834 ``DFFHQNx1`` to ``x3``, 4 ``DFFASRHQNx1``), no ``DFFHQx4``
   * - Clock gates and test clock muxes
     - 4 ``ICGx1``, 1 ``AO22x2`` mux, as instantiated
   * - Threshold flavours
     - 25,547 RVT, 2,971 LVT (10.4%), no SLVT
   * - Area
     - 20,545.7 um2, of which 5,565.6 um2 SRAMs, 10,643.0 um2 partitions and
       4,337.1 um2 cells of its own
   * - Worst path by the tool's layout estimate
     - -10 ps, ``rst_core_n`` to ``u_part0/rst_core_n`` and the scan outputs of
       the partitions
   * - ``core_clk`` at registers, ideal clocks, wires by fan-out
     - -220.5 ps
   * - ``cfg_clk`` at registers, same timing
     - +695.8 ps
   * - Equivalence with the RTL
     - equivalent (exit 0), with the 6 SRAMs and 4 partitions compared at
       their pins

The port clocks reach no register of the top, only the partitions' pins.
Synthesis gives +27.4 ps there, and OpenSTA without wire loads +748 ps at
``u_part0/rx_tvalid``, the worst of them. Synthesis counts its own estimate
of the clock tree into input delays, which accounts for part of the
difference, and the rest was not traced.

The top holds 28,518 cells of its own, 78% over the plan's 16,000. The locked
limits set the top's size at 32,000 cells, twice the plan, and sign-off's
size check allows 1.5 times that, so the check itself is not at risk. The
4,337 um2 of the top's own cells also fit the southern region of the plan
(about 392 x 95 um, less 5,566 um2 of SRAMs) with room to spare. Of the
registers, ``u_beam_path`` holds 3,534, ``u_egress`` 1,040, the top level
itself 983, ``u_section_queue`` 910 and ``u_registers`` 798. ASAP7 has no
flip-flop with an enable, so each register that holds its value takes a gate
such as ``AO32x1`` in front of it (4,574 of them), and 6,512 ``INVx1``
follow.

Every failing register path starts at ``tx_tready``, whose 400 ps input
delay leaves about 430 ps, after uncertainty and setup, for the egress logic
behind it. OpenSTA on the same
netlist without wire loads finds 227 failing endpoints, all from
``tx_tready``, with a worst slack of -89.7 ps. The worst path by synthesis
drives the write enable of the egress FIFO, 128 loads on one net that
synthesis leaves for the layout to buffer::

   Endpoint u_egress.fifo[3][0]$_DFFE_PP_/D, slack -220.5361
   Startpoint tx_tready, rising edge of core_clk
     400.0000   400.0000   input delay and latency
       8.9359   408.9359 ^   5   4.3413  26.0506  tx_tready (port) tx_tready
   ...
     320.7802   951.9282 ^ 128 131.6081 473.6504  _36311_/B -> Y (AND2x4_ASAP7_75t_R) _15010_
     101.0364  1052.9646 ^   1   0.8755  36.6835  _36312_/B2 -> Y (AO32x1_ASAP7_75t_R) _15011_

A register stage on ``tx_tready`` at the east edge (a skid buffer, so that the
handshake keeps its throughput) would give these paths a whole cycle. The RTL
is left as it is here.

Checks
------

The equivalence check proved the netlist equal to the RTL under the same
settings as the partition's, with the 6 SRAMs and 4 partitions compared at
their pins, and exited with 0.

The early sign-off run (``signoff run signoff/bsr_top.toml --early``) passed
constrained (26 items) and exceptions (3), and failed sdc on one item in each
mode: ``u_part0`` to ``u_part3`` are taken as instances with only a typical
view and so need a 10% derate. The run had only the partition's slow view, and
copies of it stood in for the typical and fast views, which the configuration
names but the layout has not written yet. With one view at every corner the
partitions look typical-only, so this finding says nothing about the
constraints until the three views exist. The run also used a draft
``designs/bsr_top.json`` and ``[[timing.port]]`` entries for the test modes,
drivers and loads, which the project does not have yet.

The first early run showed that in ``shift`` and ``capture`` the partitions'
``port_clk`` pins, which their functional views take for register clocks,
had no clock, and that ``port_clk0`` to ``port_clk3`` had no input delay. The
test modes now hold the port clocks low by case analysis, since in test the
partitions' own muxes shut them out, and both findings are gone. The paths
from the top's ``rx`` ports into the partitions are therefore timed in the
test modes only by the partition's own runs.

Not checked here: hold, the clock trees, parasitics, every layout figure and
flat timing across the levels.
