signoff-clean-2
===============

``make signoff`` from a clean clone of commit e8c5f81 with an empty build
folder, 8 layout threads and 8 sign-off jobs, after the fixes that
signoff-clean-1 called for::

   make signoff PNR_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record

It took 107 minutes, of which the partition's sign-off took 26 and the
top's 54; the layout of both levels and the own checks took the rest. ``--record`` wrote the figures into runs/signoff.csv, which is
committed with this record.

Verdicts
--------

The partition ends in ``SIGNOFF PASS`` with 28 checks. The top ends in
``SIGNOFF FAIL`` on ``electrical`` alone, with the other 28 checks passed:

   fail slew/func/SS: 7 pins over; worst rebuffer15/A 0.3509 ns (at most 0.32), _52330_/A1 0.3497 ns (at most 0.32)

The net is the top's ``test_mode`` branch to ``u_part1``, driven by an
``INVx1`` over about 80 um. The mode holds ``test_mode`` constant, and the
layout tool's timer gives a net under case analysis no real slew (45 ps on
this net against sign-off's 351 ps), so neither repair nor the post-route
stage saw it. The post-route stage now frees the inputs that a mode holds
constant while it judges and repairs slew, load and fanout (commit after
this run). Run again on this run's routed top, it found the 5 failing pins
and mended them in one round with no router violation, and sign-off's
electrical, slack, clocks and routing checks then passed on the repaired
top (run eco-slew-1). A whole ``make signoff`` with that stage has not been
run.

The own check ``check-final`` failed on the scan enable item, which did not
yet follow inverter pairs (8 partition pins in signoff-clean-1, all 7,357
top pins here). The check as committed after signoff-clean-1 passes on this
run's layouts with no other item failing. Every other own check and report
passed.

.. list-table:: Figures of this run
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Sign-off setup slack, worst mode and corner
     - +39.9 ps
     - +93.5 ps
   * - Sign-off hold slack, worst mode and corner
     - +0.6 ps
     - +0.7 ps
   * - Placed cells without taps and fill
     - 21,081
     - 34,735
   * - Hold-fix cells, share of cell area
     - 342, 0.75%
     - 555, 0.83%
   * - Hold-fix cells needed with their chain in some mode and corner
     - 341
     - 508
   * - Routed utilization without fill
     - 54.27%
     - channels at most 12 um, all 26 pass
   * - SLVT share of cells
     - 2.1%
     - 3.0%
   * - Die area (goal)
     - 8,549.8 um2 (8,800)
     - 80,923 um2 (80,923)
   * - Power at TT
     - 28.3 mW
     - 174.7 mW

Flat timing of both routed netlists passed in every mode at SS, TT and FF:
setup +39.9 ps at SS and hold +0.6 ps at FF. ``core_clk`` reaches its last
register after 383.2 ps at SS with 77.2 ps of skew over both levels and
12.8 ps inside a partition (limits 595, 100 and 80 ps), and the port clocks
after 207.4 ps with 7.1 ps of skew (350 and 80 ps). At SS the top's 8,035
core registers arrive between 306.0 and 329.3 ps and the partitions'
between 354.1 and 383.2 ps. The SRAM clock pins lead their input registers
by 26.7 to 46.0 ps at SS and 17.3 to 33.8 ps at FF.

Hold cells by mode and corner
-----------------------------

.. list-table:: Hold-fix cells needed with their chain, by mode and corner: route-partition-3 and route-top-4 before, this run after
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Before
     - After
   * - partition
     - func
     - SS / FF
     - 303 / 450
     - 204 / 333
   * - partition
     - shift, capture
     - SS / FF
     - 310 / 456
     - 212 / 341
   * - partition
     - all hold-fix cells
     -
     - 2,155 (131.7 um2, 3.72%)
     - 342 (26.1 um2, 0.75%)
   * - top
     - func
     - SS / FF
     - 1,120 / 1,506
     - 442 / 505
   * - top
     - shift, capture
     - SS / FF
     - 166 / 554
     - 118 / 175
   * - top
     - all hold-fix cells
     -
     - 6,125 (387.1 um2, 5.87%)
     - 555 (45.7 um2, 0.83%)

Worst paths
-----------

From ``make worst-paths`` on this run's sign-off reports. Setup at SS, hold
at FF; shift and capture time the same hold paths as func.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Slack
     - Path
     - What limits it
   * - partition, func setup
     - +39.9 ps
     - ``u_mac_array.sample[9]`` to ``g_column[3].u_column.real_high_by_real[10]``
     - 20 cells of the MAC column's multiplier, full adders up to 90 ps each
   * - partition, func setup
     - +44.1 ps
     - ``u_mac_array.sample[18]`` to ``g_column[1].u_column.imag_low_by_real[16]``
     - 18 cells of the multiplier
   * - partition, shift setup
     - +7,217.0 ps
     - ``rst_core_n`` to ``u_ingress.rx_tready``
     - the reset port's budget at 10 ns
   * - partition, hold
     - +0.6 ps
     - ``g_ring[1].ring[11][13]`` to ``g_ring[0].ring[12][9]`` of the weight buffer
     - a scan shift path of QN to SI with no cell between, 24 ps of clock skew and the 10 ps uncertainty
   * - top, func setup
     - +93.5 ps
     - ``tx_tready`` to ``u_egress.tx_tdata[11]``
     - the port's input budget (arrival 739.5 ps) and 7 cells
   * - top, shift setup
     - +7,228.4 ps
     - ``reg_req`` to ``u_reg_port.cfg_state[0]``
     - the register port's budget at 10 ns
   * - top, hold
     - +0.7 ps
     - ``u_power_avg.q2_rb[1]`` to ``u_recompress.assembly[2]``
     - a scan shift path of QN to SI, 34 ps of clock skew and the 10 ps uncertainty
   * - top, hold
     - +0.7 ps
     - ``u_beam_sum.s1_last`` to ``u_registers.cb_wdata[38]``
     - a scan shift path, 31 ps of clock skew

Hold at both levels ends on scan shift paths that the post-route stage
brought to its margin, which is what hold repair aiming at the constraints'
uncertainty leaves.
