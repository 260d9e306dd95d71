grade-closure-1
===============

Timing closure of the 1.25 GHz grade, from release 1.2's layouts timed at
800 ps to the record run of the grade. Each step below was judged at
placement first, and routed only once placed timing at SS stood at 0 or
better on both levels. Every layout ran on 8 threads. The placed figures
are the layout's own, with scan flops, clock gates, 5% OCV and 24 ps of
setup uncertainty in and ideal clocks. The sign-off figures are the sign-off
command's worst slack over every mode, setup at SS and hold at FF.

Before
------

Run grade-before-1 rebuilt release 1.2 at commit 494b1b0 in a clean clone
(the ECO'd top's DEF came out equal to release 1.2's, SHA-256 190a581d),
then ran sign-off's slack check alone on both levels with the grade's
constraints and limits. Every path lost 86.2 ps, as the plan expects::

   PATH func setup SS slack -44.4 ps | u_mac_array.sample[2]$_DFF_P_ -> u_mac_array.g_column[2].u_column.real_low_by_real[12]$_DFF_P_
   PATH func setup SS slack -44.1 ps | u_mac_array.u_sequencer.tag[6][4]$_DFF_P_ -> u_mac_array.g_column[0].u_column.sum_imag[23]$_DFF_P_
   PATH func setup SS slack -14.5 ps | air_time[50] -> air_time_q[50]$_DFF_P_ | 4 cells, largest 112.7 ps at hold4608/Y (HB4xp67_ASAP7_75t_R)

The partition's paths are the MAC columns' byte products and accumulators,
19 to 21 cells deep. The top's path is the ``air_time`` capture. Its
registers stood 60 to 110 um from their pins, and each input carried two
hold buffers, which the capture's late clock at FF asks for. The path's
221 ps of data delay, most of it in those buffers, met the 265 ps that the
490 ps input delay leaves at SS only with a clock 60 ps ahead of the
launch's reference.

Step 1: the cells on the critical cone
--------------------------------------

The layout's setup repair at placement swaps threshold voltage first and
sizes next, and it needed nothing more. No operand register, product stage
or multicycle path was added, and the RTL did not change for timing.

Run grade-place-1 (commit f040b50) placed the partition alone in release
1.2's outline. Placed timing was -66.3 ps before the repair (65 ends, all
MAC byte products) and +33.8 ps after it, with 2.2% SLVT. Routed, the
partition filled 54.8% of its core, so its core was sized again at 54%
(commit b31cd92, floorplan page).

Run signoff-grade-1 (the layouts of commit b31cd92, signed off with ``make
signoff`` in the working build) took both levels through sign-off:

.. list-table:: Step 1, run signoff-grade-1
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Placed setup at SS, before and after repair
     - -68.6 and +39.2 ps
     - -110.6 and +37.8 ps
   * - Cells the repair changed: up, down, threshold voltage
     - 579, 394 and 4,610
     - 980, 367 and 1,974
   * - Setup and hold, sign-off
     - +37.7 and +0.6 ps
     - +7.2 and +2.0 ps
   * - Hold-fix cells
     - 494 (1.00%)
     - 721 (1.17%)

Flat timing across both levels gave +4.5 ps of setup at SS and +6.5 ps of
hold in ``func``.

Both levels passed every check but ``record``, whose figures had moved with
the period. The top's worst path was still the ``air_time`` capture, at
+7.2 ps::

   PATH func setup SS slack +7.2 ps | air_time[48] -> air_time_q[48]$_DFF_P_ (core_clk) | launch 881.3 data 202.1 capture 1136.1 | 4 cells, largest 84.5 ps at hold5156/Y (HB3xp67_ASAP7_75t_R)

Step 2: the east interface's registers at their pins
----------------------------------------------------

The air_time capture registers and the egress's launch and capture
registers, 137 in all, now stand in a strip 8 um deep beside the east-edge
pins, which take a span 62 to 94 um up that edge (commit a67819c). No
register is added between ``air_time`` and ``tx_tvalid``. Trial
east-strip-1 started from the same partition and the top's synthesized
netlist, and the record run repeated it exactly:

.. list-table:: Step 2 at the top, trial east-strip-1 and run signoff-rel13-1
   :header-rows: 1

   * - Figure
     - Step 1 (signoff-grade-1)
     - Step 2 (signoff-rel13-1)
   * - Placed setup at SS, before and after repair
     - -110.6 and +37.8 ps
     - -85.2 and +40.6 ps
   * - Strip registers from the mean arrival after the tree, SS and FF
     - 
     - -11.6 to +3.3 and -8.0 to +6.3 ps (limit 40 ps)
   * - Setup at SS after the tree, global route and detailed route (layout)
     - +34.7, +0.4 and +6.0 ps
     - -149.1, +7.6 and +19.3 ps
   * - Setup and hold, sign-off
     - +7.2 and +2.0 ps
     - +23.1 and +1.7 ps
   * - Flat setup and hold, ``func``, SS and FF
     - +4.5 and +6.5 ps
     - +21.6 and +0.6 ps
   * - Hold-fix cells at the top
     - 721
     - 789

The registers still take two hold buffers an input (``HB3xp67`` and
``HB2xp67``), because the capture clocks later than the mean arrival at FF,
but the input buffer and the wire are shorter, so the capture gained
15.9 ps at sign-off. The move took the capture registers away from the
aligner's 64-bit horizon adder (``ahead_limit``), whose paths stood at
-149.1 ps right after the tree and were repaired on the global routes. The
cause of the 68 more hold cells at the top was not isolated.

After
-----

Run signoff-rel13-1 (``make signoff --record`` on a clean clone of commit
4d06443) passed sign-off on both levels and every own check::

   SIGNOFF PASS bsr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PATH func setup SS slack +37.7 ps | u_mac_array.sample[21]$_DFF_P_ -> u_mac_array.g_column[4].u_column.imag_low_by_real[13]$_DFF_P_
   PATH func setup SS slack +23.1 ps | air_time[41] -> air_time_q[41]$_DFF_P_ | 4 cells, largest 80.6 ps at hold5510/Y (HB3xp67_ASAP7_75t_R)
   FLAT TIMING PASS func slow: setup WNS +21.6 ps TNS 0.0 ps 0 endpoints, hold WNS +8.2 ps TNS 0.0 ps 0 endpoints
   power summary: energy per resource block 36.086 nJ is within 5% of 37.445 nJ (-3.63%)

Not done or not checked
-----------------------

- Useful skew and operand delivery were not tried, since step 1 met the
  MAC paths.
- The strip's spread from the mean arrival is reported after the tree only.
  After routing, sign-off's reference pin lies 58 ps after the capture
  registers' early clock at SS, most of which is the 5% OCV between the
  early and the late clock path.
- The top's tree stage ends 149.1 ps short on the paths out of the moved
  registers, which the repair on global routes recovers. The tree stage's
  repair was not looked into further.
