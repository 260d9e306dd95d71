rtl-fix-egress
==============

A change to the top's control RTL after synth-top-1, where every failing
``core_clk`` path started at ``tx_tready``. The runs before and after used
one copy of the working tree on commit f2a21ac, which holds uncommitted beam
path RTL, so that only ``egress`` and ``event_counter`` differ between them.
The synthesis script of that commit tightens ``core_clk`` setup by 120 ps,
and every synthesis slack below is against that tightened clock. The
commands were::

   make BUILD=/tmp/topfix/build_try /tmp/topfix/build_try/bsr_top/synth/synth.v
   make BUILD=/tmp/topfix/build_try bsr_top-equiv

The partition was read through the same slow view as in synth-top-1. A
scratch copy of the synthesis script added a report of the worst paths into
each unit, and OpenSTA timed both netlists with
``constraints/bsr_top_func.sdc``, the normal uncertainty and no wire loads.
Every figure rests on ideal clocks, and the SRAM paths on typical-only views,
so all of them are estimates.

Cause
-----

``tx_tready`` arrives 400 ps into the cycle. In the old egress it fed the
acceptance of the last beat, which started the next section in the same
cycle, which in turn drove the head registers, the read requests and the
write enable of the 128-bit word buffer. The worst path before the change::

   Endpoint u_egress.fifo[3][17]$_DFFE_PP_/D, slack -208.1717
   Startpoint tx_tready, rising edge of core_clk
     185.0498   725.5920 v    131   106.5472   236.3919  _37032_/C -> Y (OR3x4_ASAP7_75t_L) _14621_
     123.6741   849.2661 ^    103    81.2198   175.9952  _37034_/A -> Y (INVx8_ASAP7_75t_L) _14623_

Fix
---

The egress now drives the stream from an output register and a skid
register at the east edge. The beat logic waits on the registered skid flag
instead of ``tx_tready``, so ``tx_tready`` reaches only ``tx_tvalid``,
``tx_tlast``, the skid flag, the sending and sent flags and the enables of
``tx_tdata``. Those enables are split over four copies of ``tx_tvalid``, so
that no net from ``tx_tready`` drives more than 16 data bits. With
``tx_tready`` held high a section leaves one beat a cycle, and the skid
register keeps that rate after a stall.

A section is launched only into an empty output stage, and its first beat
enters the output register at the launch. The release timing of the
Interface page, section Release timing, therefore holds without a change to
the compares: an idle egress offers at T + 3, and no section is offered after
T + 5. The cost is one idle cycle between two sections that follow each other
directly, because the launch waits for the registered end of the previous
section. The queue's spacing of 32 counts leaves room for it. The release of
queue words now follows the registered ``section_sent``.

The new throughput checks found that the old egress left a gap before beat 4
of every section, so that a section took 31 cycles with ``tx_tready`` high.
The third word is now requested in the launch cycle, and a section takes 30.

Two further changes came from a synthesis with 150 ps of extra uncertainty on
an earlier copy of the tree. The air-time compares of the egress are
registered in 16-bit parts and joined after the registers, without a cycle
of latency, because ``air_time_q`` to ``u_egress.due`` was then the latest
path of the synthesis estimate. The event counters keep their limit flag in
a register that is set with the step reaching the limit, which takes the
32-input AND out of the path in front of the incrementer. The 64-bit adds
and compares of the section queue and the aligner stay as they were, since
they keep more than 120 ps against the real clock.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``core_clk`` worst at registers, synthesis
     - -208.2 ps, ``tx_tready`` to ``u_egress.fifo``
     - -64.7 ps, inside ``u_beam_path.u_power_avg``
   * - ``core_clk`` total negative slack, synthesis
     - -108,037.1 ps
     - -3,271.6 ps
   * - ``core_clk`` worst at registers, OpenSTA
     - +23.5 ps, ``u_egress.read_address[8]``
     - +31.0 ps, ``u_part0/rst_core_n``
   * - Cells of its own
     - 29,657
     - 29,848
   * - Registers
     - 7,846
     - 7,956
   * - Area of its own cells
     - 4,428.1 um2
     - 4,501.1 um2

Worst slack by unit in ps, by the synthesis report against the real clock
(its figure plus 120 ps) and by OpenSTA:

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesis, before
     - Synthesis, after
     - OpenSTA, before
     - OpenSTA, after
   * - ``u_egress``
     - -88.2
     - +123.2
     - +23.5
     - +229.9
   * - ``u_section_queue``
     - +167.5
     - +135.8
     - +247.9
     - +222.0
   * - ``u_aligner``
     - +127.9
     - +123.0
     - +199.8
     - +209.9
   * - ``u_registers``
     - +113.6
     - +99.6
     - +249.7
     - +219.0
   * - ``u_reg_port``
     - +192.9
     - +174.5
     - +361.0
     - +336.7

The worst egress path after the change starts at the skid flag, and the
worst from ``tx_tready`` by OpenSTA is::

   Endpoint: u_egress.valid_copy[0]$_DFFE_PP_
        5   20.5    5.8  405.8 ^ tx_tready (in)
        1   27.9   17.4  602.4 ^ _48901_/Y (OAI21x1_ASAP7_75t_R)
                         229.9   slack (MET)

Checks
------

The unit testbench ``tests/unit/top_control_tb.sv`` now checks that a
section takes 30 cycles with ``tx_tready`` high, that no cycle inside a
section lacks a beat under random and alternating ``tx_tready``, that the
cycles of a section equal its beats plus its stalls, and that a section 32
counts after another is still offered at T + 3. It passed in the four-state
simulator with seeds 1 to 5 (2,559 to 2,609 checks, as the random stalls
vary) and in Verilator (2,617 checks). On the old egress the new checks
failed five times. They caught four mutants of the new egress: no skid
capture, no late test at the launch, a broken join of the compare parts and
a stuck copy of ``tx_tvalid``.

The top-level bench passed workload, reset_core, reset_port, review_data,
review_timing, review_queue and mixed in both simulators. review_align
failed with the same three errors before and after the change (partition 2
counted missing three times, expected once), and its cause was not traced.
The equivalence check proved the new netlist equal to the RTL (exit 0).

Not met or not checked: ``u_registers`` keeps +99.6 ps by the synthesis
report, on the 32-bit increment of ``RB_STARTED``, which synthesis builds as
a chain while it has time to spare. The worst ``core_clk`` paths of the top
lie in the beam path, which this change does not touch. Hold, the clock
tree, placement and parasitics were not looked at.
