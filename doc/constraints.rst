Timing constraints
==================

Each level has one constraint file for each mode, ``constraints/LEVEL_MODE.sdc``,
and a file of the parts that all its modes share,
``constraints/LEVEL_common.sdc``. Sign-off reads the mode files on the flat
layout, synthesis and the layout flow read the functional one. Times are in ps
and capacitances in fF, the units of the ASAP7 libraries. The files are arranged
by clock and then by interface, and every exception carries its reason in a
comment beside it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Period (ps)
     - Setup uncertainty (ps)
     - ``test_mode``
     - ``scan_en``
   * - ``func``
     - ``core_clk``
     - 800
     - 24.0
     - 0
     - 0
   * - ``func``
     - ``port_clk`` (``port_clk0`` to ``port_clk3`` at the top)
     - 2,560
     - 76.8
     - 0
     - 0
   * - ``func``
     - ``cfg_clk`` (top only)
     - 5,000
     - 150
     - 0
     - 0
   * - ``shift``
     - ``core_clk``
     - 10,000
     - 300
     - 1
     - 1
   * - ``capture``
     - ``core_clk``
     - 10,000
     - 300
     - 1
     - 0

Setup uncertainty is 3% of each period, rounded up to the tenth of a ps, and
hold uncertainty is 10 ps on every clock. Each clock is created on its own port
and carries that port's name. In ``shift`` and ``capture``, ``test_mode`` turns
every test clock mux (``u_*clock_mux*.u_mux``) to ``core_clk``, so the port
and register port domains, the two-clock grid banks and every crossing are
timed against ``core_clk`` at 10 ns. At the top, the port clocks are held low
in the test modes, because they only reach the muxes inside the partitions and
the partitions' timing views are written in the functional mode.

The core period is defined once, as ``core_clk_period`` in
``constraints/core_clock.tcl`` (800 ps for the 1.25 GHz grade). The
functional constraints of both levels source that file, create ``core_clk``
with it and set the setup uncertainty to 3% of it, and every crossing and
raw-reset bound of the Exceptions table below is one period. Make reads the
same line into ``CORE_PERIOD_NS`` (``mk/core_clock.mk``) and stops unless
the file holds exactly one such line. ``make design-files`` writes the
sign-off design files into ``build/designs/`` with that period filled in,
and refuses a source design file that states a core period of its own
(``make design-file-broken``). The simulation targets pass it to the
testbench, the benches and the unit testbenches as ``+period_ns``, and
sign-off gives the testbench the design file's period the same way. To move
to another speed grade, you change that one line. The shift and capture
periods of 10 ns do not follow it.

Port budgets count from the mean clock arrival at the registers of their clock
(``at_mean_arrival`` of the sign-off helper), so a budget does not move with
the insertion delay of the tree. A clock that reaches no register of the
level has no such arrival, and its budgets count from the edge at the pin.
This is the case of the port clocks at the top, whose registers are all
inside the partitions. Every minimum delay is 0 ps.

Partition budgets
-----------------

The core-domain interface on the partition's south edge is registered on both
sides of the boundary. The budgets were split at the 888.9 ps period of
releases 1.0 to 1.2: the partition took 45% between a south-edge pin and its
first or last register, which is 400 ps, and the top took the remaining 55%
for its boundary register, the wire to the pin and the uncertainty. An input
delay and an output delay of 0.55 x 888.9 ps = 488.9 ps gave the partition
exactly its 400 ps. The delays stay at 488.9 ps at the 800 ps period, so the
partition now keeps 800 - 488.9 = 311.1 ps.
The top's boundary registers hang on the trunk beside the partition pin and the
partition's registers sit at the end of its own tree, both at the 595 ps
insertion delay of the plan (section Clocks), so the split holds once the
delays count from the mean arrival.

The fronthaul port passes through the top with only a buffer, so the partition
keeps the top's budget of 1,150 ps in and out against ``port_clk``. That
leaves 2,560 - 1,150 - 76.8 = 1,333 ps inside, and the ingress registers are
placed under the north-edge pins and need far less, so the top's buffer fits
in the difference.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock in ``func``
     - Input delay (ps)
     - Output delay (ps)
   * - Core interface, south edge
     - ``rb_start``, ``bank_drop``, ``cb_we``, ``cb_addr``, ``cb_wdata``;
       ``bank_ready``, ``bank_tag``, ``port_up``, ``psum_*``, ``err_*``
     - ``core_clk``
     - 488.9
     - 488.9
   * - Fronthaul port, north edge
     - ``rx_tdata``, ``rx_tvalid``, ``rx_tlast``; ``rx_tready``
     - ``port_clk``
     - 1,150
     - 1,150
   * - Scan chain 0, south edge
     - ``scan_in[0]``; ``scan_out[0]``
     - ``port_clk``
     - 488.9
     - 488.9
   * - Scan chains 1 to 3, south edge
     - ``scan_in[3:1]``; ``scan_out[3:1]``
     - ``core_clk``
     - 488.9
     - 488.9

Each scan pin is timed against the clock of the domain that its chain runs
through, so that no chain end becomes a crossing. In ``shift`` and ``capture``
every port keeps its delay against ``core_clk``, and the raw resets get an
input delay of 1,150 ps there, since the tester drives them in step with the
clock.

Top budgets
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock in ``func``
     - Input delay (ps)
     - Output delay (ps)
   * - Egress stream, east edge
     - ``tx_tready``; ``tx_tdata``, ``tx_tvalid``, ``tx_tlast``
     - ``core_clk``
     - 400
     - 400
   * - Air-time count, east edge
     - ``air_time``
     - ``core_clk``
     - 490
     -
   * - Register port, west edge
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``; ``reg_rdata``,
       ``reg_ack``
     - ``cfg_clk``
     - 2,000
     - 2,000
   * - Fronthaul port N, north edge
     - ``rxN_tdata``, ``rxN_tvalid``, ``rxN_tlast``; ``rxN_tready``
     - ``port_clkN``
     - 1,150
     - 1,150
   * - Scan chains, south edge
     - ``scan_in``; ``scan_out``
     - ``port_clkN`` for chain 4N, ``cfg_clk`` for chain 16, else
       ``core_clk``
     - 355.6
     - 355.6

The top constrains only its own ports. The partitions are hardened blocks
that the top reads through their Liberty views, which hold the partition's own
budget at each pin. Chains 0 to 15 run from the top's south-edge pins to the
partitions' south-edge pins. The scan delay of 355.6 ps was set as 40% of
the 888.9 ps period and is kept in ps. At 800 ps it leaves 800 - 24.0 -
311.1 - 355.6 = 109.3 ps for the wire across the top's southern region. In
``shift`` and ``capture`` every port of the top keeps the delay of this
table against ``core_clk``, and the raw resets get 1,150 ps.

Drivers, loads and derates
--------------------------

Every input, clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every
output drives 4 fF. The driver lines are skipped where the Tcl variable
``timing_views`` exists. Set it before you read the constraints in the session
that writes the partition's timing views, because the view would otherwise
count the clock port's driver into every arc.

On-chip variation is a derate of 5% early and late on the delays of every cell
and net. The SRAM views are typical only, so their instances get 10% on their
delays (0.90 early, 1.10 late) and on their setup and hold checks (1.10 both
ways). Every slack that rests on an SRAM path is an estimate for that reason.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode`` and ``scan_en``
     - all
     - They select the functional clocks or ``core_clk`` at the test muxes,
       and the functional or scan path of every scan flop and clock gate.
   * - ``set_case_analysis 0`` on ``port_clk0`` to ``port_clk3`` (top)
     - ``shift``, ``capture``
     - The port clocks reach only the partitions' test muxes, which shut them
       out in the test modes.
   * - ``set_max_delay -ignore_clock_latency $core_clk_period`` from the
       raw resets to the asynchronous pins of registers (and, at the top, to the reset pins
       of the partitions), with ``set_false_path -hold``
     - ``func``
     - The resets are asynchronous at their pins. Assertion must reach every
       clear within one core cycle, and release is taken up by the
       synchronizers.
   * - ``set_max_delay -ignore_clock_latency $core_clk_period`` both ways
       between ``port_clk`` and ``core_clk`` (partition) and between ``cfg_clk`` and
       ``core_clk`` (top), with ``set_false_path -hold``
     - ``func``
     - Every crossing ends in a synchronizer or carries data that is held
       until a synchronized handshake reads it. The bound is the shorter of
       the two periods, so held data settles before the handshake arrives.
       Hold has no meaning between asynchronous clocks.

There is no clock group, no full false path and no multicycle path.

In ``func`` the raw resets reach register data only through the reset bypass
muxes, which ``test_mode`` low shuts. Synthesis builds each bypass mux with a
consensus term against glitches, and the timer cannot see that term as shut,
so a bound on every path from a raw reset would time the bypass as if it were
live. In run synth-partition-1 that path to ``rx_tready`` came out 296 ps
over the bound. The bound therefore ends at the asynchronous pins, and the
bypass paths are timed in ``shift`` and ``capture``, where they are real.

Checking the constraints
------------------------

You check the constraints of a level with the early sign-off run, which reads
every mode at every corner with ideal clocks::

    signoff run signoff/bsr_partition.toml --early build/bsr_partition/synth/synth.v

It needs the level's sign-off configuration to list the budgets above as
``[[timing.port]]`` entries for every mode, with the driver and the load. The
first run on each level is recorded in the run records synth-partition-1 and
synth-top-1. The whole sign-off run judges what the early one leaves out:
slack, the reference pins of the budgets after the clock tree, and the scan pins
once the chains are stitched.
