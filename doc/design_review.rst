Design review
=============

The plan was read against the requirements alone, in three passes: normal
operation, limits with errors and mode changes, and budgets. Each finding below
was shown with a worked case, and the plan was fixed as the table says. A second
reading of the plan later raised the cases in the second table. The last column
names the testbench run, assertion or script that covers each finding. Runs are
named as in the verification page (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Beam power overflows 32 bits. I = Q = 16,384 on all 12 subcarriers sums
       to 6.44e9, which wraps to 2.15e9 and ranks below a weaker beam at
       I = Q = 10,000 (2.40e9), so the strongest beam is lost.
     - serious
     - Power is summed in 35 bits and bits 34 to 3 are kept with rounding. The
       average is 32 bits.
     - ``review_data``: beam 0 at I = Q = 16,256 on every subcarrier beside a
       weaker beam, lists checked against the model
   * - 2
     - Sections with close timestamps. If all 24 sections of a symbol carry one
       timestamp T, the 24th leaves at T + 693 against the five-cycle limit,
       and a section kept by back-pressure is still sent stale.
     - serious
     - The queue drops as late a section below the last queued timestamp plus
       32 cycles, and the egress drops a head section that can no longer be
       offered in time. An offered section is always sent whole.
     - ``review_timing``: timestamps at, below and above the 32-cycle spacing,
       ``tx_tready`` held low, release window and late counts checked
   * - 3
     - Grid write bandwidth. A packet of 56 beats needs 96 writes on one write
       port, and 38 words had nowhere to go while ``rx_tready`` stayed high.
     - serious
     - Word a x 6 + k / 2 is written in arrival order, and ``rx_tready`` is low
       while the staging is full.
     - ``workload`` and ``mixed``: back-to-back packets with ``tvalid`` high,
       every sample checked through the sections
   * - 4
     - One codebook image for four antenna groups gives partition N a factor
       (-1)^(bN), so a plane wave on beam 1 sums to zero.
     - serious
     - Each partition has its own codebook image and write enable, and the
       codebook window has a partition field.
     - ``review_data``: a plane wave on each beam over 64 antennas must give
       that beam as the strongest
   * - 5
     - The aligner loses an RB. Port 3 drops RB 5 as malformed and holds RB 6,
       so the three RB 5 banks were dropped as older and no section left.
     - serious
     - When banks disagree the oldest tag starts at once with the partitions
       that hold it. The others keep their newer banks and count as missing.
     - ``review_align``: one malformed packet of each kind on one port, its RB
       flagged with that partition missing and the next RB whole
   * - 6
     - A port reset alone freed a bank that the MAC array was still reading, so
       a mixed section left without a flag.
     - serious
     - The side that was not reset keeps its state and bank. The reset side
       waits for the other's busy levels to fall and loads its toggles.
     - ``reset_port``: port reset in the middle of an RB, the running RB's
       section checked against the model
   * - 7
     - Beats accepted in reset. ``rx_tready`` passed two registers, so beats
       entered after a port reset and after a core reset.
     - serious
     - ``rx_tready`` comes from one partition register, cleared asynchronously
       by the port reset and synchronously through a synchronizer by the core
       reset, which reaches the core logic 16 cycles later.
     - Assertion ``a_no_beat_in_reset``, active in every run, with
       ``reset_core`` and ``reset_port`` and an access in the first cycle after
       each reset
   * - 8
     - Partition size. 6,400 um2 at 54% was sized on the netlist without scan.
       Scan, taps, the tree, repair and hold fixing bring it to 61 to 71% and
       widen the gap above the 84 um SRAMs to 21 um.
     - serious
     - The core is sized from the scan-inserted netlist plus measured growth,
       and every channel is held to 12 um.
     - Layout check script on the placed partition, in CI (utilization band
       and channels)
   * - 9
     - Hold-fix area at the top. 615 SRAM inputs need 50 ps of hold plus 10 ps
       uncertainty against 35 to 43 ps from a scan flop at FF, about two
       buffers a pin, over the limit.
     - serious
     - SRAM clock pins are about 40 ps ahead of their input registers, the
       boundary registers hang on the trunk beside each partition, hold buffers
       are allowed, and hold-fix area is reported by level, mode and corner.
     - Hold-fix area report by level, mode and corner, from the first clock
       tree on. No clock tree has been built yet, so it has not run.
   * - 10
     - The throughput figure counted aligner starts, so a run that dropped 14 of
       48 sections still printed 1,536.
     - minor
     - The workload fails unless every RB started leaves as a section with no
       drop.
     - ``workload`` itself

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A packet that arrives after its RB was started by the time-out carries a
       tag equal to the last RB started. It was not older, so it started again
       alone, updated the beam averages a second time from 16 antennas and cost
       1,536 cycles.
     - serious
     - Every bank whose tag is equal to or older than the last RB started is
       dropped and counted.
     - ``review_align``: late bank after a time-out start, ``STALE_DROPPED``
       and no second average update
   * - 2
     - After a port reset alone the port side loaded the core's toggle and
       refilled the bank that the core was still reading.
     - serious
     - The core drives a busy level for each bank it holds. After a port reset
       the port side stays idle until both levels are low, then loads the
       toggles.
     - ``reset_port``
   * - 3
     - Dropping a back-pressured head section after ``tx_tvalid`` has risen
       breaks the AXI4-Stream rule that an offered beat is held until accepted.
     - serious
     - Only head sections not yet offered are dropped. An offered section is
       sent whole.
     - ``review_timing``: a section offered into 110 cycles of low
       ``tx_tready`` is sent whole, and the stream rule is checked on every beat
   * - 4
     - A core reset cleared ``rx_tready`` asynchronously while the port was
       sampling it, so the port and the ingress could see different handshakes.
     - serious
     - The core reset lowers ``rx_tready`` synchronously through a port-clock
       synchronizer, and the core logic is cleared 16 core cycles later.
     - ``reset_core`` with the no-beat-in-reset assertion
   * - 5
     - A packet with a timestamp far in the future became the last RB started
       after the time-out, and every later bank was dropped as older.
     - serious
     - A bank whose timestamp is more than ``HORIZON`` ahead of the air time is
       dropped and counted before it is compared.
     - ``review_align``: a timestamp 2^50 ahead, ``AHEAD_DROPPED`` and later
       traffic checked

Review of the 1.25 GHz grade
----------------------------

The grade's budgets were read against the requirements, the limits at
800 ps and the figures of release 1.2, looking for budgets that fail at the
new period. The plan was fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The partition of release 1.2 holds 54.13% of its core, and the layout
       check fails a routed partition above 55%, which leaves about 71 um2.
       A register stage on the four byte products of five MAC columns is 340
       flops, about 124 um2, so the partition would come to 55.6% before any
       repair or tree growth. Reporting it against 54% would relax a target.
     - serious
     - The partition's core is sized again at 54% from the grade's
       scan-inserted netlist and its measured growth, within the 8,800 um2
       die-area goal and at most release 1.0's 89.532 x 98.280 um. The top's
       outline and its 12 um channels stay.
     - The layout check's utilization and channel items on the routed
       layouts, and sign-off's die-area goals (run release-1.3)
   * - 12
     - In the workload the MAC array works in every cycle, so its clock gates
       never close. A product stage of 340 flops a partition costs at least
       4.2% of the 37.44 nJ energy bound before its data toggles, and two
       stages 8.3%, against a bound of 5%.
     - serious
     - The MAC paths are recovered first by threshold voltage and sizing
       within the SLVT share, by useful skew and by operand delivery. A
       product stage is added only if these fall short. Energy is the
       workload's design-set power at 800 ps, times ``rb_cycles``, times the
       period.
     - ``make power-summary``: energy per RB by component against release
       1.2, failing beyond 5% (run release-1.3)
   * - 13
     - The egress compares the air time with T and T + 3 a cycle before the
       launch, so an idle egress offers at T + 3 and never after T + 5. One
       more register between ``air_time`` and ``tx_tvalid`` moves the offer to
       T + 4, which the testbench fails, and the latest to T + 6, past the
       limit of five cycles.
     - serious
     - No stage is added on that path. The existing capture and launch
       registers move to the east-edge pins.
     - The testbench's release-time checks (``review_timing``,
       ``workload``)
   * - 14
     - The constraints held 888.9 ps as a literal on 11 lines of crossing and
       raw-reset bounds, and no limit bounded ``set_max_delay``, so a line left
       at 888.9 ps would pass at 800 ps.
     - moderate
     - Both limits files bound ``set_max_delay`` to 0.800 ns, and every bound
       is derived from the one definition of the period.
     - Sign-off's constraint check, and ``make design-file-broken``
   * - 15
     - The plan gave -47 ps for the MAC path. With the setup uncertainty
       falling from 26.7 to 24 ps every path loses 86.2 ps, so the MAC path
       stands at -44.4 ps and ``air_time`` at -14.5 ps.
     - minor
     - The figures are corrected.
     - Placed timing of the grade at SS, before and after the layout's
       repair (runs grade-place-1 and signoff-grade-1)
