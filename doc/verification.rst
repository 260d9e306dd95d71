Verification
============

The slice is verified at the top level by one self-checking testbench,
``bsr_tb``, against a reference model written from the interface page. The
model (``model/bsr_model_pkg.sv``) is a SystemVerilog package that builds and
parses fronthaul packets, decompresses the samples, forms the conjugate
products, partial sums and beam values, keeps the running averages and beam
lists of every RB index, and packs the expected section of an RB from the
packets of the partitions that took part and the configuration. The
testbench reads nothing inside the design: it sees only the ports of
``bsr_top`` and the registers.

Running the testbench
---------------------

``make sim`` builds the testbench and runs every test in Verilator, as
sign-off does, and then in the team's four-state simulator. Each run is
selected by a plusarg and ends with ``BENCH PASS`` or ``BENCH FAIL`` on its
last line. The file list is ``tb/sim.f``. The make rules and the simulator
commands are in ``tools/``, whose README names the simulators.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Effect
   * - ``+test=NAME``
     - Selects the run (default ``workload``)
   * - ``+seed=N``
     - Seeds the random data and the random ``tx_tready`` (default 1)
   * - ``+period_ns=P``
     - Sets the ``core_clk`` period in ns. The make targets and sign-off
       pass the period of the constraints (0.8). Without it the testbench
       keeps 0.8889, the period of release 1.2.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Stimulus
   * - ``core_clk``
     - 0.8 ns, from ``+period_ns``
   * - ``port_clk0`` to ``port_clk3``
     - 2.560, 2.562, 2.558 and 2.560 ns, each with its own phase
   * - ``cfg_clk``
     - 5 ns
   * - Every clock pin in ``test_mode_low`` and ``test_mode_high``
     - One 10 ns waveform, except ``cfg_clk`` and the port clocks in test
       mode, which are held low or high by run
   * - ``air_time``
     - One step every core cycle from 0x00003A5C00000000
   * - ``rxN_*``
     - Back-to-back packets with ``tvalid`` high while a packet waits, noise on
       ``tdata`` and ``tlast`` while ``tvalid`` is low, noise in the ignored
       header bits and exponent bits
   * - ``tx_tready``
     - High, held low or random, by run
   * - Register port
     - Four-phase master, one request at a time
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - 0, except that ``reset_port`` first holds ``test_mode`` at 1, and the
       test-mode runs hold it at 1 in their second half

Every run but the two test-mode runs first releases the resets, checks ``ID``
and the reset values of the registers, waits for ``STATUS`` to show every port
up and programs the DFT codebook of every partition (1,024 writes). The
test-mode runs stop after their reset measurements. Beam b of global
antenna n has the weight 127 exp(j 2 pi n b / 32), rounded to the nearest
integer in each part.
Timestamps lie about 7,000 cycles ahead of the RB's start, so that every
section is queued well before its timestamp less ``GUARD``.

Checks
------

These checks run in every test:

* Every section is compared with the model beat by beat. The testbench keeps
  an ordered list of the RBs that it expects to start, each marked as one that
  must be sent, must be dropped or may be either, with the partitions that
  must and may be present. A section whose tag skips an RB that must be sent,
  an unexpected section or a wrong missing-partition field fails.
* A section is offered (``tx_tvalid`` rises) when ``air_time`` lies from T to
  T + 5, and at exactly T + 3 when the previous section ended 8 or more cycles
  before T.
* ``tx_tvalid``, ``tx_tdata`` and ``tx_tlast`` hold until the beat is
  accepted, and ``tx_tlast`` is on beat 29 alone.
* No beat is accepted at a ``port_clkN`` edge while ``rst_portN_n`` is low, or
  while ``rst_core_n`` is low from the fourth port edge after its fall
  (concurrent assertion ``a_no_beat_in_reset``).
* ``reg_ack`` is low from the second ``cfg_clk`` edge of a register port reset
  and from the eighth of a core reset (assertion ``a_no_ack_in_reset``).
* ``reg_ack`` is seen low by the second ``cfg_clk`` edge after the request
  falls, and every request is answered within 2,000 cycles.
* At the end, ``RB_STARTED`` equals ``SECTIONS_SENT`` plus the four queue and
  egress drop counters, ``SECTIONS_SENT`` equals the sections received, and
  the other counters hold the values that the run expects.

A run also fails on a 400 us watchdog and stops after 20 errors.

Runs
----

The first eight runs are those of release 1.0. The next three were added
in release 1.1, when the testbench was reopened, for three survivors of
sign-off's mutant check (see Mutants below). They were added as lines
alone: ``git diff --numstat bc12e7b -- tb/bsr_tb.sv`` against release 1.0
gave 317 lines added and 0 deleted, so every line of 1.0 is unchanged, and
with it every run, check, tolerance and the watchdog. Release 1.2 tightened
``ahead_drops`` for the aligner's new rule (section Functional ECO 1). It
changed only lines of 1.1. The twelfth run, ``codebook_reset``, and the
thirteenth, ``register_reset``, were added as lines alone too, and the same
command on the current testbench gives 778 lines added and 0 deleted.
Sign-off takes twelve runs at most, so its list in ``designs/bsr_top.json``
runs these two in turn as one run, ``codebook_and_register_reset``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - Run
     - What it drives
     - What it checks
     - Design review finding
   * - ``workload``
     - 12 RBs with every port saturated and timestamps one RB time (1,344
       cycles) apart, RB indices 0 to 3 in turn with SRS occasions on two of
       every three, so that averages update again and again
       (``AVERAGE_WEIGHT`` 2)
     - Every RB leaves with no drop. Prints ``FIGURE rb_cycles N`` from
       ``FIRST_START``, ``LAST_START`` and ``RB_STARTED``, and fails unless
       N equals the RB time.
     - Grid write bandwidth (every sample reaches the sections), throughput
       figure
   * - ``reset_core``
     - Two core resets in mid-traffic with the default registers. A register
       request waits through the first, and another is made in the first
       cycle after the second. Port 0 gives a one-beat packet and an antenna
       with exponent 8 before the first reset and again after the second.
     - Each request is served after its reset. ``tx_tvalid`` and every
       ``rxN_tready`` are low 24 core cycles into the reset. RBs in flight
       may be lost or partial, and every later RB must leave whole.
       ``MALFORMED`` 0 and ``SATURATED`` 0 read 1 before the first reset, 0
       after each reset and 1 at the end, so a reset neither keeps a count
       nor sends an event on its release.
     - Beats accepted in reset
   * - ``reset_port``
     - Before the normal bring-up, every domain runs from ``core_clk`` with
       ``test_mode`` at 1 and ``scan_en`` at 0, as in capture. Then port 2
       is reset halfway through the third RB, after a one-beat packet and an
       antenna with exponent 12. Then the register port is reset with a
       request in progress. Last, the counters are cleared as the last
       access before a register port reset, which is held while one RB
       passes, twice, with one and with two accesses between a reset pulse
       and the clear.
     - Every ``rxN_tready`` is high 100 cycles after the resets in test
       mode, and ``ID`` and ``STATUS`` read right. ``rx2_tready`` falls at
       once, ``STATUS`` shows the port down and up again within two RB times
       (3,072 cycles) of the release, the running RB leaves whole and
       correct, and the next six RBs may go without partition 2.
       ``MALFORMED`` 2 and ``SATURATED`` 2 read exactly 1 after the reset
       and at the end, so a port reset alone sends no error event. A request
       in the first cycle after the register port reset is served, and
       ``SCALE`` and ``AVERAGE_WEIGHT`` keep their values. ``RB_STARTED`` and
       ``SECTIONS_SENT`` read 1 after each clear, because a reset must not
       repeat a finished access, after an odd and an even number of accesses.
     - Port-only reset, beats accepted in reset
   * - ``review_data``
     - Eight RBs of plane waves on four beams over the 64 antennas, so that
       every beam is the strongest in one RB. One RB holds beam 0 at I = Q =
       16,256 on every subcarrier (a power of 6.34e9) beside beam 5 at about
       10,000. A plain RB then reuses the list of RB 0.
     - The list ranks the beams by amplitude, beam 0 stays first in the
       full-scale RB, and the plain RB takes the list of RB 0.
     - Beam power overflow, one codebook image for four antenna groups
   * - ``review_timing``
     - A section inside ``GUARD``, timestamps 32, 31 and 33 cycles after the
       last queued one and an equal timestamp, a section offered into 110
       cycles of low ``tx_tready`` and the next 40 cycles later, then three
       RBs with random ``tx_tready``
     - The first section is dropped, and the close timestamps give two
       sections sent and two ``QUEUE_LATE``. The stalled section is sent
       whole, and the next is dropped as ``EGRESS_LATE``.
     - Release latency with close timestamps
   * - ``review_align``
     - One malformed packet of each kind (early ``tlast``, no ``tlast`` on
       beat 57, RB index 25, symbol 14), each on its own port. A packet of
       one beat, followed at once by a whole packet on port 2. Two exponents
       above 7, whose antennas carry mantissas of 0, 1 and -1 in every lane
       of a grid word. Banks 2^50 and 1.5 times ``HORIZON`` ahead on ports 1
       and 2. A port held back past ``TIMEOUT`` (set to 0x700), with a late
       bank of the same tag. Partition 0 out of ``ENABLE`` for two RBs, with
       its packet for the first of them sent while it is out. Then a clear
       of the counters, ``FIRST_START``, ``LAST_START`` and the averages.
     - Each malformed packet leaves its RB flagged with that partition
       missing and the next RB whole, and counts in ``MALFORMED``. The
       exponents count in ``SATURATED`` and the far banks in
       ``AHEAD_DROPPED``. The time-out start's distance from the previous
       start is measured, and the late bank is dropped as ``STALE_DROPPED``
       without a second average update. The packet sent while partition 0 is
       out leaves no count. The RBs without partition 0 have symbols 12 and
       13, so the symbol in their headers comes from the other partitions
       with bit 1 clear. Every counter reads right before and after the
       clear.
     - Aligner loses a whole RB
   * - ``review_queue``
     - 36 RBs with timestamps 40 cycles apart, far ahead, then four more
       after the queue has drained, written past the end of the buffer
     - 34 are queued and 2 counted in ``QUEUE_OVERFLOW``, and the last four
       leave whole.
     - Release latency with close timestamps (queue room)
   * - ``mixed``
     - 10 RBs with random gaps between beats on every port, ``tx_tready``
       high half the time, every exponent from 0 to 7, ``SCALE`` 7 and
       ``AVERAGE_WEIGHT`` 15. Then four SRS RBs of fresh RB indices with 60
       ``AVERAGE_RESET`` writes during their updates.
     - Every section matches the model, and the four SRS sections leave as
       without the writes.
     - Grid write bandwidth, ``AVERAGE_RESET`` against an update
   * - ``ahead_drops``
     - Two RBs with N + 1 packets on port N between them, whose timestamps
       lie 2^50 and ``HORIZON`` plus 16,385 cycles ahead in turn. The
       second RB's packet again on port 3 once that RB has started, with
       ``HORIZON`` at 2,000. After a counter clear, three packets far ahead
       on port 0 while partition 0 is out of ``ENABLE``, and one more once
       it is back. Then entry 1's packet three times more on port 1 while
       partition 1 is out of ``ENABLE``, so that each bank is stale.
     - ``AHEAD_DROPPED`` 0 to 3 read exactly 1, 2, 3 and 4. The repeated
       packet, both stale and ahead, counts in ``STALE_DROPPED`` 3 alone.
       Every other per-port counter reads 0. Port 0 takes all three packets
       while partition 0 is out, so its banks are returned, and
       ``AHEAD_DROPPED`` 0 stays at 0. The last bank adds exactly 1. Port 1
       takes its three stale packets within 5,000 cycles and
       ``STALE_DROPPED`` 1 reads 0. Once partition 1 is back, only
       ``AHEAD_DROPPED`` 0 is not 0, and ``RB_STARTED`` reads 0.
     - None
   * - ``test_mode_low``, ``test_mode_high``
     - No traffic. Every clock pin runs from one 10 ns waveform, first with
       ``test_mode`` at 0 and then at 1, where ``cfg_clk`` and the port
       clocks are held low or high by run. In each mode every port reset,
       the core reset and the register port reset are pulsed alone, and an
       ``ID`` read is requested in the first cycle after the register port
       reset.
     - ``rxN_tready`` falls at once on its port reset. Test mode takes out
       exactly the cycles of the bypassed synchronizers: 2 from a port
       reset to its ``rxN_tready``, 18 from the core reset to every
       ``rxN_tready`` (2 in the synchronizer and 16 in the delay line) and 2
       from the register port reset to ``reg_ack``. ``ID`` reads right, and
       ``reg_ack`` falls by the second edge after the request.
     - None
   * - ``codebook_reset``
     - Four cases, each with one plain RB running on every port. From 100
       to 600 cycles after its start is seen, the low and then the high half
       of one word of beam group 0 are written with random data (word 3 of
       partition 1 in the first case, a word drawn from the seed in the
       others). ``rst_core_n`` is then held low for 30 core cycles, from 0
       to 700 cycles after the high half's request, and the two offsets add
       up to 1,000 cycles at most, so that the reset comes before the RB
       ends. One case resets within 40 cycles of the request and one from
       300 to 700 cycles after it. The registers, but not the codebook, are
       programmed again, and a plain RB follows on every port. A last plain
       RB ends the run.
     - The high half's write must be acknowledged within three RB times of
       the reset, whether ``reg_ack`` comes before the reset or after it
       (interface page, section Register port). The RB after the reset and
       every later RB must match the model with the new word, and the run
       first checks that the old word would change their sections. A plain
       RB after a core reset has no list, so its section carries beams 0 to
       7, among them the four beams of the written word. The RB running at
       the reset may be lost.
     - None
   * - ``register_reset``
     - Five cases, each with one plain RB running on every port. From 100
       to 400 cycles after its start is seen, the low half of one codebook
       word is written (0x506 in the first two cases, a word drawn from the
       seed in the others), and the high half is requested. From 40 to 140
       cycles later, with ``reg_ack`` still low, ``rst_cfg_n`` is held low
       for 21 ``cfg_clk`` cycles and the request is dropped during the
       reset. In the first ``cfg_clk`` cycle after the release a new request
       rises: a read of ``TIMEOUT`` (0x800) in the first case, a write of
       0x12B to ``GUARD`` and its read-back in the second, and in the others
       a read of ``TIMEOUT``, ``GUARD``, ``HORIZON``, ``SCALE`` or ``ID``,
       or a write to ``TIMEOUT``, ``GUARD`` or ``HORIZON`` with a value that
       leaves the traffic alone, drawn from the seed. A plain RB follows on
       every port in each case, and a last plain RB ends the run.
     - The read returns the register's value and the written value reads
       back (interface page, section Register port). The access is
       acknowledged within 1,376 core cycles and 20 ``cfg_clk`` cycles of
       the high half's request. The abandoned word is written: the RB
       running at the reset matches the old word, and the next RB matches
       the new one, which the run first checks would change its section.
       ``RB_STARTED`` reads 11 at the end.
     - None

The cycle counts of the test-mode runs follow from the plan (section
Resets), where each level releases its resets through two flops and delays
the core reset by 16 cycles more, and the integration notes (section Test),
where test mode bypasses the reset synchronizers and every clock comes from
``core_clk``. The notes ask for the port clocks and ``cfg_clk`` to be held
low in test mode. ``test_mode_high`` holds them high, which the test clock
muxes must shut out just the same.

Results
-------

The figures below are from ``make sim`` with seed 1 on the RTL of commit
c89d0df, on a machine shared with other jobs. The four-state times include
the compilation from its cache.

.. list-table::
   :header-rows: 1

   * - Run
     - Verilator
     - Four-state
     - Result
   * - ``workload``
     - 1.4 s
     - 2.7 s
     - pass, ``rb_cycles`` 1344
   * - ``reset_core``
     - 1.8 s
     - 1.1 s
     - pass
   * - ``reset_port``
     - 1.7 s
     - 1.1 s
     - pass
   * - ``review_data``
     - 1.5 s
     - 0.9 s
     - pass
   * - ``review_timing``
     - 1.9 s
     - 1.5 s
     - pass
   * - ``review_align``
     - 1.7 s
     - 1.8 s
     - pass
   * - ``review_queue``
     - 3.2 s
     - 2.0 s
     - pass
   * - ``mixed``
     - 1.9 s
     - 1.1 s
     - pass

The eight runs take about 15 s together in Verilator.

In run tb-extend-1 sign-off's bench check passed all eleven runs in
33.2 s of simulation together, on a machine shared with other jobs, where
the eight runs of release 1.0 took 30.6 s (23.5 s in run tests-extra-3).
``ahead_drops`` took 2.1 s, ``test_mode_low`` 0.3 s and ``test_mode_high``
0.5 s. The three runs also pass in the four-state simulator.

The three runs pass on the RTL of release 1.0 as well. Run tb-extend-1 ran
sign-off's bench check in a checkout of commit bc12e7b with this testbench
and its plusargs copied in, and all eleven runs passed, with the same
counts as on 1.1 in ``ahead_drops`` and in both test-mode runs.

Each check was seen to fail once on a behavioural stand-in of the top with a
fault switched in: the beat-in-reset assertion (a ready that ignores a port or
a core reset), the release window (T + 6) and the idle release (T + 2), the
hold rule (data that changes while stalled), the acknowledge in reset and its
fall (four cycles late), the ``tx_tlast`` position (beat 28), the beat
comparison (a flipped payload bit), the missing-partition field, an extra
section, and a counter comparison (a wrong ``SECTIONS_SENT``). The check for
an RB that left no section failed on an early version of that stand-in, and
the time-out distance failed on the RTL with too tight a bound.

Three checks were seen to fail on copies of the RTL with one fault each: the
counters after a register port reset (the core side of the register port no
longer following the request toggle while it wakes up, which repeats the
clear), the test-mode bring-up (partition 1's test clock held at 1) and the
section header (bit 1 of the symbol in partition 1's bank tag held at 1).

The error counts across resets failed on two more such copies. With the
error event toggles cleared by a port reset alone, ``reset_port`` reads 2 in
``MALFORMED`` 2 and ``SATURATED`` 2. With the receiving toggle register
cleared in a core reset instead of loaded, ``reset_core`` reads 1 in both
counters of port 0 after each reset. The bound on port 2 coming up again
failed on the sign-off mutant that keeps the core side from handing back a
waiting bank after the port goes down, and the zero and one mantissas failed
on the mutant that inverts bit 0 of lane 1 in the zero test of the
decompressor.

The checks of the three runs of 1.1 failed on sign-off's survivors 20, 22
and 28 (run tb-extend-1) and on copies of the RTL of 1.1 with one fault
each, outside the repository: a core reset delay of 15 cycles in every
partition (``test mode is 17 cycles ahead, expected 18``), ``rx_tready``
cleared on a port edge (``did not fall at once``), ``reg_ack`` left high
after the request falls, the ahead rule put before the stale rule
(``STALE_DROPPED 3 stays at 0``) and far banks of a partition out of
``ENABLE`` held instead of dropped (``port 0 still sending``).

What is not checked
-------------------

* ``QUEUE_ORDER`` cannot count. The aligner starts RBs in rising tag order
  and drops older banks as stale, so no section reaches the queue with a
  timestamp below the last one queued. No run tries it.
* A bank that is both stale and too far ahead is tried only in
  ``ahead_drops``, with ``HORIZON`` lowered to 2,000 for the repeated bank
  alone, because an RB started under the reset horizon that far ahead would
  stay at the head of the queue until its release.
* The interface page of 1.0 and 1.1 gave both the ahead rule and the
  return, counted nowhere, of a bank from a partition that is not taking
  part, without saying which came first for a bank far ahead. The RTL of 1.0
  and 1.1 counted such a bank (3 of 3 in run tb-extend-1), and the
  ``ahead_drops`` of 1.1 accepted either outcome. Release 1.2 put the
  return first, and ``ahead_drops`` now holds the RTL to it (section
  Functional ECO 1). A bank that is both stale and far ahead from a
  partition out of ``ENABLE`` is still not tried.
* A codebook write against an RB start and a counter clear against an
  increment are not tried. Outside ``codebook_reset`` the testbench writes
  the codebook and clears the counters only while no RB runs. In
  ``codebook_reset`` the core reset comes before the running RB ends, so
  the next RB starts only after the write. A single ``AVERAGE_RESET`` that
  meets an update is not tried on its own, only within the burst below.
* A burst of 60 ``AVERAGE_RESET`` writes was first found by a probe to lose
  and corrupt sections, because every write restarted the update of the
  running RB and held it past the next SRS RB. The update now restarts only
  when it blends with old averages, and ``mixed`` ends with that burst over
  the updates of four fresh RB indices, whose sections must all leave
  unchanged. That ending fails on the RTL before the fix (11 of 14 sections
  sent).
* How soon ``rxN_tready`` rises after a malformed packet is not specified
  and not checked. After a packet of one beat the port may take the next
  beat in the following cycle or later.
* ``test_mode`` at 1 is checked only for the bring-up of the ports and the
  register port and for the release of each reset, with no traffic and no
  scan shift. The test-mode runs run ``core_clk`` at 10 ns, and hold the
  other clock pins at a level rather than run them on a clock of their own.
* The clamp of the beam power to 2^32 - 1 cannot act, because the largest
  sum is 24 x 32,768^2, which is below 2^35.
* Counter saturation at 65,535 and the 32-bit wrap of ``RB_STARTED`` and
  ``SECTIONS_SENT`` are not reached.
* After a core reset the testbench keeps the codebook as written, and checks
  ``SCALE`` and ``ENABLE`` back at their reset values.
* ``rxN_tready`` is not checked for the time after ``rst_core_n`` rises, while
  the core logic may still be in reset.
* The exponent byte of a section is expected with bits 7:4 at 0.
* Error counts across a reset are checked on one port for each kind of
  reset: port 0 through the core resets of ``reset_core`` and port 2 through
  its own reset in ``reset_port``.
* The scan chains are not exercised here.
* ``register_reset`` cannot see whether the first access after the register
  port reset is served before or after the abandoned codebook word is
  written, because a codebook address reads 0. Its bound on the
  acknowledge holds for the RTL of 1.3.1 too, so the data checks alone tell
  the two apart. The reset always lasts 21 cycles, the request is always
  dropped during it, and a request already high at the release is not
  tried. The writes after the reset use values of ``TIMEOUT``, ``GUARD`` and
  ``HORIZON`` that leave the traffic alone. The two simulators draw
  different cases from one seed.

Mutants
-------

Sign-off's mutant check of the top runs in CI, and the partition's runs in
its full sign-off. The partition's check builds the slice testbench with
every instance of the partition mutated and takes the same runs as the
top's. A release run counts the slice testbench alone, so the benches beside
it (next section) catch mutants without raising its figures. The release 1.1
figures of the eight runs of release 1.0 come from run tests-extra-3, which
ran ``signoff run signoff/bsr_top.toml --only bench,coverage,mutants`` and
``signoff run signoff/bsr_partition.toml --only bench,mutants`` on the RTL
of commit 835399f. The release 1.0 figures are from commit 8c845a2. The
figures of the eleven runs come from runs tb-extend-1 (top) and tb-extend-2
(partition) on the same RTL, which ran the same commands with the top's
extra benches taken out of a copy of its configuration, so that the
testbench alone counts, as at a release.

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Runs
     - Over all modules
     - In control logic
     - Runs together
   * - Partition
     - 1.0
     - 8
     - 28 of 30
     - 19 of 20
     - 16.9 s
   * - Partition
     - 1.1
     - 8
     - 28 of 30
     - 19 of 20
     - 18.8 s
   * - Partition
     - 1.1 (tb-extend-2)
     - 11
     - 28 of 30
     - 19 of 20
     - 36.1 s
   * - Top
     - 1.0
     - 8
     - 27 of 30
     - 18 of 20
     - 17.5 s
   * - Top
     - 1.1
     - 8
     - 24 of 30
     - 19 of 20
     - 23.5 s
   * - Top
     - 1.1 (tb-extend-1)
     - 11
     - 27 of 30
     - 19 of 20
     - 32.4 s

The bars are 26 of 30 and 14 of 20. On the RTL of release 1.1 the eight
runs of release 1.0 miss the first bar, at 24 of 30. The draw follows the
text of the RTL, so the clock gates of 1.1 moved it. Run reg-gating-1 had
drawn from an earlier text and gave 26 of 30 and 19 of 20. With the three
runs added in 1.1, the top's check passes at 27 of 30 and 19 of 20 (run
tb-extend-1), on the same 30 and 20 mutants as run tests-extra-3. Its
bench check gave 98.64% of lines and 96.77% of branches in the same run.
The times are sign-off's own, and those of runs tb-extend-1 and
tb-extend-2 were taken on a machine shared with other jobs.

The table below lists every survivor of run tests-extra-3 under sign-off's
number. Three of them (20, 22 and 28) are now caught by runs of the
testbench, and were first caught by benches beside it. For the others, the
reason is given why no test that follows the interface page can see them.
The partition's three survivors are those of release 1.0, in
``bank_control_core``, ``ingress`` and ``mac_sequencer``, which 1.1 left
unchanged, and their reasons were worked out on the RTL of 1.0. Run
tb-extend-2 left the same three.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Level, number
     - Mutant
     - Bench that catches it, or why no test sees it
   * - Partition, 5
     - ``bank_control_core``: ``bank_tag`` not cleared by the core reset
     - No test sees it. The tag is loaded in the cycle in which
       ``bank_ready`` rises, and the aligner reads it only while
       ``bank_ready`` is high. The mutant changes ``bank_tag`` only while
       ``bank_ready`` is low, where the interface page gives it no value.
   * - Partition, 18
     - ``ingress``: datapath clock gate enabled out of reset instead of in
       reset
     - No test sees it. The gate then also opens while the port is idle,
       which costs only power. In reset it stays closed unless a beat or a
       fill is pending, but the staging is zero whenever its fill is zero,
       so there is nothing to clear. Only a start with a nonzero staging, a
       zero fill and no beat could show it. The testbench cannot set such a
       state, and sign-off starts every run from all ones, where the first
       reset edge clears the staging.
   * - Partition, 97
     - ``mac_sequencer``: start-of-group mark not cleared by the core reset
     - No test sees it. The mark can differ only in the first two cycles of
       a reset, while the weight buffer that takes it is held in reset too.
       A stray mark gets through only when the internal reset lasts exactly
       two cycles, from an ``rst_core_n`` pulse shorter than a core cycle,
       and falls on the first word of a beam group. It then swaps the two
       weight rings and starts a load while the array is idle, and the next
       RB start reloads the rings from the codebook. This follows from
       reading the RTL. No run tries such a pulse.
   * - Top, 3
     - ``ingress`` of partition 2: ``~packet_open_next`` stuck at 1 in the
       next ready
     - No test sees it. After a one-beat packet the port takes the next beat
       a cycle early and still processes it correctly. Only the timing of
       ``rxN_tready`` changes, which the interface page leaves open.
   * - Top, 16
     - ``section_queue``: ``ram_enable`` keeps no reset
     - No test sees it. At the first edge of a core reset, ``ram_enable``
       takes its functional value once more and can enable one queue SRAM
       for a read, because ``ram_write`` still clears. The read returns
       through ``read_valid``, which the reset has cleared, so no output
       uses the word. The mutant costs one SRAM clock edge in reset. The
       nine mutant runs of ``settle_tb`` pass on it.
   * - Top, 20
     - ``event_counter``: bit 14 of the increment of ``AHEAD_DROPPED`` 0
       stuck at 1
     - ``ahead_drops`` in run tb-extend-1: ``AHEAD_DROPPED 0 is 16385,
       expected 1``. The eight runs of release 1.0 drop ahead banks only on
       ports 1 and 2, so this counter never moves there. ``ahead_drop_tb``
       catches it too.
   * - Top, 22
     - Test-mode bypass of partition 1's port reset synchronizer stuck off
     - ``test_mode_low`` in run tb-extend-1: ``rx1_tready after its port
       reset: test mode is 0 cycles ahead, expected 2``. ``test_mode_high``
       and both runs of ``test_reset_tb`` catch it too.
   * - Top, 24
     - Read clock gate of grid bank 1 in partition 0, enable stuck at 1
     - No test sees it, because it costs only power. The macro does nothing
       on a read clock edge while its read enable is low, and every read
       still gets its edge, so the mutant only adds idle edges at the read
       clock pin. ``settle_tb`` passes all 9 mutant runs on it and
       ``partition_settle_tb`` all 8. The same gate stuck at 0 fails all 8
       runs of ``partition_settle_tb``.
   * - Top, 28
     - Test clock mux of the register port, functional select stuck at 1
     - ``test_mode_high`` in run tb-extend-1: ``reg_ack after the register
       port reset: no release within 200 cycles``. With ``cfg_clk`` held
       high in test mode, the register clock stays high and ``reg_ack``
       never comes. The integration notes (section Test) ask for ``cfg_clk``
       low in test mode, as ``test_mode_low`` and ``reset_port`` hold it,
       and the mutant then gives the same clock. ``test_reset_tb`` with
       ``+idle_clocks=high`` catches it too.
   * - Top, 94
     - ``power_avg``: the start condition of an update pass inverted where
       it loads ``pass_rb``
     - No test sees it. ``pass_rb`` is then loaded from ``pending_rb`` in
       every cycle but the start of a pass, so it takes the new RB one
       cycle late. In that cycle the pass addresses the raw powers by their
       scratch region, and the first access that uses ``pass_rb`` comes a
       cycle later. The pass therefore sees the right RB unless
       ``pending_rb`` changes while the pass is busy. A new RB's powers come
       at most once an RB time (1,344 cycles), and a probe of the eight
       testbench runs found passes of at most 129 cycles and no change of
       ``pending_rb`` during one.

Run signoff-power-1, the whole sign-off of the 1.1 RTL and layout, drew
the same 30 mutants and gave the same 24 of 30 and 19 of 20, and so did the
release run release-check-1. Three ways to
meet the bar of 26 at a release were tried, and none can:

* Checks bound into the design from a new bench file beside the testbench,
  which caught survivors 24 and 28 on mutated copies (a macro clock edge
  without an access, a register port answer between ``core_clk`` edges in
  test mode). Sign-off's design check refuses any ``bind`` in the bench,
  into the design or into the testbench (``bench/inside``), so the file was
  dropped.
* More time for the proofs. Survivors 16 and 24 change only an SRAM's pins
  while it is idle, which sign-off sets aside once its proof shows that no
  output changes. Both proofs stop at a limit of 20 s of CPU with no
  answer, in run signoff-power-1 and again with ``patience = 12`` in a
  copy of the configuration (mutant check alone, into a folder of its own),
  so the limit does not follow the patience.
* The benches beside the testbench that catch survivors 20, 22 and 28
  (``ahead_drop_tb`` and both runs of ``test_reset_tb``) are listed as extra
  benches of the top's sign-off configuration. Sign-off then counts them
  outside a release run, where the top catches 27 of 30, but not in a
  release run, which counts the locked testbench alone.

With the testbench locked, the best figure at a release was therefore 24
of 30. The testbench, out of the lock for release 1.1, now answers
survivors 20, 22 and 28 with its own runs ``ahead_drops``,
``test_mode_low`` and ``test_mode_high``, and catches 27 of 30 and 19 of
20 alone (run tb-extend-1). The whole sign-off of run signoff-rel11-1 and
the release run release-1.1 drew the same mutants and gave the same 27 of
30 and 19 of 20, and the partition's check 28 of 30 and 19 of 20. The
survivors left at a release are 3, 16 and 24 over all modules and 94 in
the control logic, for the reasons in the table above, and the proof limit
still holds 16 and 24 as survivors.

The release 1.0 survivors that the 1.1 draw did not hold again, the port
wait that loads the toggles (112) and the grid regfile write clock inverted
in front of its gate (19), stay in the table of the benches below. The 1.1
draw inverts that clock behind the gate instead (its number 18), and the
testbench catches it.

Benches beside the testbench
----------------------------

Five more benches in ``tests/`` check what the slice testbench cannot
reach: synchronizers that settle in different cycles, resets of the
partition at any time, the reset release and the clock muxes in test mode,
the two levels leaving the core reset in different cycles, and the ahead
drops of every port. Since release 1.1 the testbench itself checks the
reset release in test mode and the ahead drops of every port, in its
test-mode runs and ``ahead_drops``, and the benches stay as they were. You
run them with::

   make tests-extra
   make tests-extra-mutants

The first builds each bench and runs it in Verilator and in the team's
four-state simulator, and prints a PASS or FAIL line for every run. A run
passes on exit code 0 and a ``BENCH PASS`` line with no ``BENCH FAIL``,
error or failed assertion. The second applies each mutant of the table
below to a copy of the RTL with ``tests/cases/mutants/apply_mutant.py``,
runs the bench in Verilator and expects the bench to fail on its
``BENCH FAIL`` line, or, for a survivor that stays listed, to pass. Each
target exits non-zero on any failure, and ``tests-extra-broken`` is the
second under another name. The rules are in ``mk/tests_extra.mk``.

Both settle benches use a model of ``bsr_sync`` in place of the RTL one
(``tests/cdc/bsr_sync_settle.sv``). A bit whose input changed less than one
core period (given by ``+period_ns``, the crossing bound of the constraints
page) before
an edge is taken at that edge or at the next, chosen at random from the
run's seed and the instance, so that the bits of the bank handshake, the
error event toggles and the register port settle in different cycles. The
pin inputs (``rst_core_n`` seen in the port clock and at the register port)
and the top's second synchronizer of ``port_up``, which stays in one clock,
settle as in the RTL. Both benches also check that after a port reset
``rx_tready`` does not rise while the core side of that partition still
holds a bank (``core_busy``), because the port stays idle until the core
has returned every bank it held.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Bench
     - What it checks
     - Runs
   * - ``settle_tb``
     - The slice testbench with settling synchronizers and the bank return
       check.
     - The eight runs with seeds 1 and 2
   * - ``partition_settle_tb``
     - ``bsr_partition`` alone with settling synchronizers, a stand-in for
       the aligner that starts or drops each offered bank within the rules of
       the partition ports, and the DFT codebook. 34 packets of random samples
       arrive back to back. A port reset falls while the core reads a bank, a
       core reset falls during the port's wait after its own reset, a core
       reset falls in mid-traffic, and six more resets of either side fall at
       random. Every partial sum of a started RB must equal the model's, in
       the order of the partition ports with ``psum_last`` on the 384th, every
       offered tag must be that of a packet sent and be offered once, every
       packet that no reset touched must be started or dropped, and
       ``port_up`` must fall within 8 core cycles of a port reset.
     - Seeds 1 to 8
   * - ``test_reset_tb``
     - Every clock pin is driven from one 10 ns waveform, so that a pass with
       ``test_mode`` low and one with it high see the same edges. Each pass
       pulses every port reset, the core reset and the register port reset,
       and counts the cycles from the release to ``rxN_tready``, or to
       ``reg_ack`` of an ``ID`` read requested at the release. Because test
       mode bypasses the reset synchronizers, it must take out exactly the
       cycles that they add: 2 for a port and for the register port, and 18
       for the core logic (2 in the synchronizer and 16 in the delay line).
       It also checks that ``rxN_tready`` falls at once on its port reset.
       In test mode, ``cfg_clk`` and the port clocks are held low, or with
       ``+idle_clocks=high`` held high, which the test clock muxes must
       shut out just the same.
     - Idle clocks low, and idle clocks high
   * - ``reset_order_tb``
     - The slice testbench with the first flop of some core reset
       synchronizers held at 0 through the first core edge after each release
       of ``rst_core_n``, as a flop that settles a cycle late would.
       ``+order=partitions_first`` holds back the top's synchronizer,
       ``top_first`` those of every partition and ``split`` those of
       partitions 0 and 2. The bench checks that each level's core logic left
       reset in the cycle that the order gives, and the slice testbench checks
       the rest. The test-mode bring-up of ``reset_port`` bypasses the
       synchronizers and is left alone.
     - ``workload``, ``reset_core``, ``reset_port``, ``review_align`` and
       ``mixed`` in each order
   * - ``ahead_drop_tb``
     - ``bsr_top`` alone with all ports up and ``HORIZON`` at its reset
       value. Port N gets N + 1 packets of zero samples in turn, port 0
       first, with timestamps 2^50 and ``HORIZON`` plus 16,385 cycles ahead
       of the air time. Each bank must be dropped as ahead and counted in
       its own ``AHEAD_DROPPED``. The bench then checks every
       ``AHEAD_DROPPED``, ``MALFORMED``, ``STALE_DROPPED`` and ``MISSING``
       and ``RB_STARTED`` through the register port, clears the counters
       with ``COMMAND``, checks them again and drops one more bank on
       port 0.
     - One run

Results
~~~~~~~

The figures below are from run tests-extra-3, ``make tests-extra`` and
``make tests-extra-mutants`` from an empty ``build/tests-extra`` at commit
86fb713 with three threads. Every run passed. The first target took 383 s
and the second 1,034 s, Verilator builds included.

.. list-table::
   :header-rows: 1

   * - Bench
     - Runs
     - Verilator
     - Four-state
   * - ``settle_tb``
     - 16
     - 41.6 s
     - 23.5 s
   * - ``partition_settle_tb``
     - 8
     - 1.2 s
     - 2.8 s
   * - ``test_reset_tb``
     - 2
     - below 0.1 s
     - 0.6 s
   * - ``reset_order_tb``
     - 15
     - 42.2 s
     - 25.6 s
   * - ``ahead_drop_tb``
     - 1
     - 0.1 s
     - 0.7 s

In run tests-extra-2, over the 16 Verilator runs of ``settle_tb``, the
model took 575 of 1,122
changes of the port toggles an edge late, 206 of 1,122 of the core toggles
and 424 of 2,244 of the ``core_busy`` levels. In
both runs of ``reset_port``, port 2 was reset while the core held one of
its banks, so the bank return check had a return to wait for. Each run of
``partition_settle_tb`` started 20 to 27 RBs and compared 6,385 to 9,230
partial sums with the model. 10 to 16 of its 34 packets were in flight at
some reset and could be lost. Run tests-extra-3 gave the same figures for
``partition_settle_tb``.

In test mode a port comes up 8 cycles after its reset against 10 in
functional mode, every port 4 cycles after the core reset against 22, and
``reg_ack`` answers 16 cycles after the register port reset against 18.
The run with the idle clocks held high gives the same counts.

``ahead_drop_tb`` reads 1, 2, 3 and 4 in ``AHEAD_DROPPED`` 0 to 3, 0 in
every other counter that it checks, 0 everywhere after the clear and 1 in
``AHEAD_DROPPED`` 0 after the last drop.

Every order of ``reset_order_tb`` passes: the levels left reset one core
cycle apart at every release, 3 in ``reset_core`` and 1 in the other runs,
and every section, counter and check of the slice testbench held. The slice
takes either order, as the RTL reads, because a partition raises
``bank_ready`` only some cycles after its core side is up and has taken a
bank, and the top waits for the synchronized ``port_up`` before a partition
takes part, so a level that leaves reset a cycle early meets only idle
inputs. The run record tests-extra-1 gives the log lines.

Mutants
~~~~~~~

Each survivor of sign-off's check of the top is applied at the instance that
sign-off named on the slice benches, and in the partition itself on the
partition bench. The first three rows are survivors of the draw of release
1.0 (commit 9c93567), and the next five those of release 1.1 (run
tests-extra-3). Five faults that sign-off did not draw show that the checks
act: the port wait and the core reset delay of release 1.0, the two gate
enables of release 1.1 stuck closed, and the test clock mux of a port stuck
like the register port's.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Mutant
     - Bench
     - Result in run tests-extra-3
   * - Port reset bypass stuck off, ``u_part1.u_port_reset``
       (survivor 22 in both releases)
     - ``test_reset_tb``
     - Caught by both runs: ``rx1_tready`` comes up 0 cycles earlier in
       test mode, expected 2
   * - End of the port wait stuck at done where it loads the toggles,
       ``u_part3`` (survivor 112 of 1.0)
     - ``settle_tb``, ``partition_settle_tb``
     - Survives all 9 runs of ``settle_tb`` (``reset_port``, ``reset_core``
       and ``workload``, seeds 1 to 3), also in ``u_part2``, the partition
       that ``reset_port`` resets while the core holds a bank, and all 8
       runs of ``partition_settle_tb``, with its core reset during the
       port's wait
   * - Grid regfile write clock inverted in front of its gate, bank 1 of
       ``u_part0`` (survivor 19 of 1.0)
     - ``settle_tb``, ``partition_settle_tb``
     - Survives all 9 and all 8 runs
   * - Bit 14 of the increment of ``AHEAD_DROPPED`` 0 stuck at 1
       (survivor 20 of 1.1)
     - ``ahead_drop_tb``
     - Caught: ``AHEAD_DROPPED 0 after the drops reads 0x00004001, expected
       0x00000001``
   * - Test clock mux of the register port, functional select stuck at 1
       (survivor 28 of 1.1)
     - ``test_reset_tb``
     - Caught by the run with the idle clocks high: ``reg_ack`` never comes
       after the register port reset in test mode. The run with them low
       passes, as the slice testbench does.
   * - Read clock gate of grid bank 1 in ``u_part0``, enable stuck at 1
       (survivor 24 of 1.1)
     - ``settle_tb``, ``partition_settle_tb``
     - Survives all 9 and all 8 runs
   * - ``ram_enable`` of the section queue without its reset (survivor 16
       of 1.1)
     - ``settle_tb``
     - Survives all 9 runs
   * - The start condition of a ``power_avg`` pass inverted where it loads
       ``pass_rb`` (survivor 94 of 1.1)
     - None
     - Not applied, because its change is split over two places of the
       RTL, which the script does not do. The reason why no test sees it is
       given above.
   * - End of the port wait stuck at done where it raises ``port_up``, not
       drawn by sign-off, ``u_part2`` on the slice
     - ``settle_tb``, ``partition_settle_tb``
     - Caught by the bank return check in the 3 ``reset_port`` runs of
       ``settle_tb`` and in all 8 runs of ``partition_settle_tb``:
       ``rx_tready`` rises while the core still holds a bank
   * - Core reset delay of 15 cycles in ``u_part0``, not drawn by sign-off
     - ``reset_order_tb``
     - Caught by the order check: partition 0 leaves reset 0 cycles after
       the top in ``top_first``, expected 1
   * - Read clock gate of grid bank 1 in ``u_part0``, enable stuck at 0,
       not drawn by sign-off
     - ``partition_settle_tb``
     - Caught by all 8 runs: every partial sum from bank 1 is 0
   * - Count gate of ``AHEAD_DROPPED`` 0 closed for increments, not drawn
       by sign-off
     - ``ahead_drop_tb``
     - Caught: ``AHEAD_DROPPED 0 stays at 0, waiting for 1``
   * - Test clock mux of ``u_part0``'s port, functional select stuck at 1,
       not drawn by sign-off
     - ``test_reset_tb``
     - Caught by the run with the idle clocks high: no port comes up in
       test mode

No test can see the two survivors of release 1.0 that pass every run.
Where the port wait loads the toggles in every cycle of the wait, its last
load is the same as without the mutant, so the port side ends the wait with
the same toggles. While the wait lasts, ``port_up`` is low and the core side
takes no bank, whatever toggles it sees. A core reset during the wait loads
the port toggles into the core side, and the port side then copies them
back, so both sides agree on every bank with or without the mutant. With
the write clock inverted, address, data and enable are registered on the
rising edge, so the macro takes the same values on the falling edge, half a
port cycle before it would. A bank is handed to the core side only after
its last write, so no read can see the earlier write, with or without
delays. A probe of the mutated copy on the RTL of release 1.0 showed the
word at address 5 of bank 1 changing 1.28 ns after a rising port edge,
where the RTL changes it at the next rising edge. Only timing sees this
mutant, as a half-cycle path into the write pins.

The read gate held open (``partition_settle_tb``, seeds 1 to 8) and the
queue enable without its reset (``settle_tb``, the 9 runs above) were also
run by hand in the four-state simulator, and every run passed. The ingress
ready of both releases (survivor 3) was not tried on these benches.

Not checked by these benches:

* The random settling covers ``bsr_sync`` alone. The reset synchronizers
  settle late only as ``reset_order_tb`` holds them, one core cycle and at
  the core reset.
* ``reset_order_tb`` does not skew the core reset as the port clocks and
  the register port see it, which their own synchronizers already take at
  any phase.
* ``partition_settle_tb`` sends no malformed packet and does not check the
  error events, which the slice testbench covers.
* ``test_reset_tb`` runs no traffic and no scan shift in test mode. It
  holds the idle clock pins at a level, and does not run them on a clock
  of their own in test mode.
* ``ahead_drop_tb`` drops banks only far above the horizon, and does not
  try a timestamp just at or just above it.

The 1.25 GHz grade
------------------

Release 1.3 runs the slice at 800 ps. The testbench is release 1.2's
patched one, and every simulation target passes it the period of the
constraints' one definition (``+period_ns=0.8``). The benches beside the
testbench and the unit testbenches read the same plusarg and stop when it
is missing.

One RTL change was made, in ``rtl/top/aligner.sv``: a bank offered by a
partition that is not taking part is returned, counted nowhere, before the
stale and ahead rules (interface page, section Resource-block alignment,
rule 1). It is the rule that release 1.2 applied as functional ECO 1. The
checks that call for it are the testbench's ``ahead_drops`` run and its
three stale banks with partition 1 out, which fail on the RTL of 1.1 with
``AHEAD_DROPPED 0 is 3 after three banks with partition 0 out, expected 0``
and ``STALE_DROPPED 1 ... is 3, expected 0`` (section Functional ECO 1). No
RTL change was made for timing (``runs/grade-closure-1.rst``).

.. list-table:: Verification of the grade
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Sign-off's bench, coverage and mutant checks on the top
     - 19 of 19 bench items, ``rb_cycles`` 1,344; 98.6% of lines and
       96.8% of branches; 27 of 30 and 19 of 20 mutants, survivors 3, 16,
       24 and 94 as in 1.1 and 1.2
     - release-1.3
   * - The same on the partition's configuration
     - 15 of 15 bench items; 100% of lines and branches; 28 of 30 and 19
       of 20 mutants
     - release-1.3
   * - ``make tests-extra``, both simulators, seeds 1 and 2
     - every run passes, the aligner's port-down check among them, in
       5.8 minutes on 4 threads
     - tests-extra-4
   * - ``make tests-extra-mutants``
     - 9 mutant runs caught as expected, and the 8 runs of the four mutants
       listed as survivors (``port_wait_done``, ``grid_write_clock_inverted``,
       ``grid_read_gate_open``, ``queue_enable_reset_lost``) survive as
       listed, in 9.9 minutes
     - tests-extra-4
   * - ``make unit``, both simulators
     - every unit testbench passes
     - unit-1
   * - ``make ci`` on a clean clone
     - every step passes, in 391 s
     - ci-13

Release 1.3.2
-------------

Release 1.3.2 mends one fault of the top's register port, with a test that
fails on the RTL of 1.3.1 and passes on the mended RTL (run record
``runs/fault-tests-2.rst``). A register port reset while a high-half
codebook write waited for the end of an RB left the core side busy, and the
abandoned write's answer, with read data 0, was taken as the answer to the
first request after the reset. The testbench run ``register_reset``
(section Runs) catches it with a read of a register that is not 0 and with
a write that is read back. Sign-off takes twelve runs at most, so its bench
list runs ``codebook_reset`` and then ``register_reset`` as one run,
``codebook_and_register_reset``, while ``make sim`` runs all three.

.. list-table:: Verification of release 1.3.2
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Sign-off's bench, coverage and mutant checks on the top
     - 20 of 20 bench items, ``rb_cycles`` 1,344; 99.0% of lines and
       97.4% of branches; 27 of 30 and 19 of 20 mutants, survivors 3, 17,
       24 and 94
     - release-1.3.2
   * - The same on the partition's configuration
     - 15 of 15 bench items; 100% of lines and branches; 28 of 30 and 19
       of 20 mutants, survivors 5, 18 and 97
     - release-1.3.2
   * - ``register_reset`` and ``codebook_and_register_reset`` on the RTL
       of 1.3.1
     - both fail with 5 errors, in both simulators
     - fault-tests-2
   * - ``make sim``, 14 runs in both simulators, and ``make unit``
     - every run passes
     - fault-tests-2

The survivors have the places and changes of release 1.3.1's.

Release 1.3.1
-------------

Release 1.3.1 mends two faults of the top's RTL, each with a test that
fails on the RTL of 1.3 and passes on the mended RTL (run record
``runs/fault-tests-1.rst``):

* A ``SCALE`` write while partial sums were summed gave one beam value the
  rounding constant of the old scale and the shift of the new one. The unit
  testbench ``beam_sum_scale_tb`` (section Unit testbenches) catches it.
* A core reset before the end of the running RB lost a high-half codebook
  write that had already been acknowledged. The testbench run
  ``codebook_reset`` catches it, and the top control's unit testbench now
  checks that the high half is answered only once its word is issued.

.. list-table:: Verification of release 1.3.1
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - Sign-off's bench, coverage and mutant checks on the top
     - 20 of 20 bench items, ``rb_cycles`` 1,344; 99.0% of lines and
       97.4% of branches; 27 of 30 and 19 of 20 mutants, survivors 3, 17,
       24 and 94
     - release-1.3.1
   * - The same on the partition's configuration
     - 15 of 15 bench items; 100% of lines and branches; 28 of 30 and 19
       of 20 mutants, survivors 5, 18 and 97
     - release-1.3.1
   * - ``beam_sum_scale_tb`` and ``codebook_reset`` on the RTL of 1.3
     - both fail, in both simulators
     - fault-tests-1
   * - ``make ci`` on a clean clone, ``make unit`` with the five unit
       testbenches in both simulators among its steps
     - every step passes, in 426 s
     - ci-131

The top's survivor 17 has the place and change of release 1.3's survivor
16 (``ram_enable`` of the section queue without its reset, at
``rtl/top/section_queue.sv`` line 259), under a new number.

Unit testbenches
----------------

Five unit testbenches in ``tests/unit/`` each drive one block: the top
control (``top_control_tb``), the MAC array (``mac_array_tb``), the
partition (``partition_tb``), the beam path (``beam_path_tb``) and the beam
summation (``beam_sum_scale_tb``). ``make unit`` builds and runs each of
them in Verilator and then in the four-state simulator, with the core
period of the constraints given as ``+period_ns``. A testbench stops with
``$fatal`` when the period is missing. A run fails on a failed check, a
non-zero exit code or a missing summary line, and the target fails when a
simulator is missing. Continuous integration runs ``make
unit`` as its step ``ci-unit``.

``beam_sum_scale_tb`` drives the beam summation (``beam_sum``) alone, in
streams of twelve beam values, each the sum of the partial sums of a random
set of partitions. It writes ``SCALE`` at every cycle from three cycles
before a stream's first value to past its last, once for streams of values
in consecutive cycles and once for streams with random idle gaps, with
random, saturating and small partial sums in turn. The scale pairs are 11 to
9, 7 to 1, 0 to 4 and 15 to 0, the same four the other way round, and eight
pairs drawn from ``+seed``. Every value must equal sat16((s + r) >>> n) of
the old scale or of the new one (interface page, section Arithmetic), and
every old-scale value must come ahead of every new-scale value. A value
whose partial sums arrive after the write must take the new scale, and one
that left before the write the old. The testbench prints a line for each
pair with its streams, its values, how many of them tell the two scales
apart, and its errors.

The top control's testbench used to fail 27 of 253 checks in Verilator. It
wrote the design's inputs at the clock edge with nonblocking assignments
from an initial process, which Verilator runs as blocking ones. The
registers of that edge then took the new value while the clock gates'
latches took it one edge later, so the aligner's start record kept the
previous start and the section queue lost its headers. Every input now
reaches the design through a copy delayed by 100 ps, and the section
queue's ``test_mode``, which had been left open, is tied low. The beam
path's testbench did not build because it left ``test_mode`` open too. It
is now tied low, as in functional mode.

Run unit-1 ran ``make ci-unit`` on commit 1131641 from an empty build
folder, with seed 1, 4 threads and a core period of 0.8 ns. Every
testbench passed in both simulators, and the step took 203 s, almost all of
it in Verilator's builds of ``partition_tb`` (86 s) and ``beam_path_tb``
(98 s).

.. list-table::
   :header-rows: 1

   * - Testbench
     - Verilator
     - Four-state
   * - ``top_control_tb``
     - 2,565 checks passed
     - 2,609 checks passed
   * - ``mac_array_tb``
     - 9 RBs, 3,456 partial sums
     - 9 RBs, 3,456 partial sums
   * - ``partition_tb``
     - passed
     - passed
   * - ``beam_path_tb``
     - 24 sections
     - 24 sections

The top control's counts differ because its random ``tx_tready`` stream
differs between the simulators, and a beat held by back-pressure is checked
in every cycle that it waits. On copies of the testbenches with one fault
each, ``make unit`` failed in both simulators: a wrong ``GUARD`` reset value
failed one check in ``top_control_tb``, a wrong plusarg name stopped
``mac_array_tb`` with ``no positive +period_ns given``, and a flipped
list-valid bit in the expected header failed ``beam_path_tb``.
Verilator stops at the first ``$error``, so a failing ``beam_path_tb`` or
``partition_tb`` shows its first failed check there and no summary line.

Functional ECO 1
----------------

This section records release 1.2. The ECO's patches in ``eco/``, its
configuration ``signoff/bsr_top_eco1.toml`` and the make targets named here
stand at that release's commit, 494b1b0. The main branch carries the rule
in the aligner's RTL (``rtl/top/aligner.sv``), and ``tb/bsr_tb.sv`` is the
patched testbench, so ``make sim`` and sign-off's bench check run it
directly.

Functional ECO 1 changes one rule of the aligner. A bank offered by a
partition that is not taking part (its ``ENABLE`` bit clear or its port in
reset) is now returned before the stale and ahead rules of the interface
specification (section Resource-block alignment) are applied, so it counts in
neither ``STALE_DROPPED`` nor ``AHEAD_DROPPED``. The command spacing is the
same as before. The RTL of release 1.1 applied the stale and ahead rules first
and counted such a bank.

In release 1.2 the testbench of release 1.1 stayed as it was. The ECO's
testbench is a copy patched by ``eco/bsr_tb.patch``, which ``make
eco-sources`` applies together with the RTL patch. The patched copies and
their file list are written to ``build/eco1/src/``, and the list, ``build/eco1/src/sim.f``, names both
copies in place of the frozen files.

Changes to the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

Only the run ``ahead_drops`` changes. The other ten runs are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Part of ``ahead_drops``
     - Release 1.1
     - ECO
   * - Three banks 2^50 cycles ahead on port 0 with partition 0 out of
       ``ENABLE``
     - ``AHEAD_DROPPED`` 0 may read 0 or 3
     - ``AHEAD_DROPPED`` 0 must read exactly 0
   * - Entry 1's packet sent again three times on port 1 with partition 1 out
       of ``ENABLE`` (stale, not ahead)
     - Not sent
     - Port 1 must take all three packets within 5,000 cycles, so the banks
       are returned. ``STALE_DROPPED`` 1 must read 0.
   * - Partition 1 taken back into ``ENABLE``, 500 cycles later
     - Not done
     - Every per-port counter reads 0 except ``AHEAD_DROPPED`` 0 (1), and
       ``RB_STARTED`` reads 0

The patch changes the three comment lines that left the outcome open, the
condition of that check and its message, and adds everything else. Compared
with the frozen testbench, the patched copy has 22 lines added and 5 deleted
(``git diff --no-index --numstat`` of the copy against the frozen file).

Running it
~~~~~~~~~~

``make eco-sources`` writes the patched copies. Sign-off's bench check on
the ECO's configuration (``signoff run signoff/bsr_top_eco1.toml --only
bench``) then runs the eleven runs of the patched testbench on the patched
RTL, and ``make eco-bench-1.1`` builds the patched testbench on the RTL of
release 1.1 in Verilator and passes only if ``ahead_drops`` fails there with
both new messages. CI ran both at that commit. The testbench's own make rules can't be
pointed at the ECO's file list, because their file check asks for
``rtl/top/aligner.sv``, which the list replaces.

Results
~~~~~~~

Runs tb-eco-1 (Verilator 5.046) and tb-eco-2 (the four-state simulator) used
seed 1 and a core period of 0.8889 ns on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Test
     - Result
     - Time
   * - tb-eco-1
     - Release 1.1
     - ``ahead_drops``
     - ``BENCH FAIL: 3 errors``
     - 1.7 s
   * - tb-eco-1
     - ECO
     - ``ahead_drops``
     - ``BENCH PASS``
     - 1.4 s
   * - tb-eco-1
     - ECO
     - All eleven runs
     - Every run passes
     - 21.0 to 33.4 s together, in four passes
   * - tb-eco-2
     - ECO
     - ``ahead_drops``
     - ``BENCH PASS``
     - 1.4 s
   * - tb-eco-2
     - Release 1.1
     - ``ahead_drops``
     - ``BENCH FAIL: 3 errors``
     - 1.3 s
   * - tb-eco-2
     - ECO
     - All eleven runs
     - Every run passes
     - 0.1 to 0.9 s each

On the RTL of release 1.1 the patched ``ahead_drops`` ends with these lines:

.. code-block:: text

   [41923000] ERROR: AHEAD_DROPPED 0 is 3 after three banks with partition 0 out, expected 0
   [44668000] ERROR: STALE_DROPPED 1 after three stale banks with partition 1 out is 3, expected 0
   [45438000] ERROR: STALE_DROPPED 1 is 3, expected 0
   BENCH FAIL: 3 errors

The third error is the final counter check repeating the second. The other ten
runs of the patched testbench also pass on the RTL of release 1.1 in run
tb-eco-1.

The time of the eleven runs in Verilator varied with the load of the machine.
In four passes the patched testbench took 33.4, 21.0, 21.2 and 23.6 s on the
ECO's RTL, and the frozen testbench took 33.0, 20.4, 20.0 and 20.7 s on the RTL
of release 1.1. The budget is 40 s. The added part lengthens ``ahead_drops`` from 43 to
46 us of simulated time.

The new checks were seen to fail in run tb-eco-2 on three copies of the ECO's
aligner, each with one fault:

.. list-table::
   :header-rows: 1

   * - Fault
     - Message
   * - A stale bank of a partition out of ``ENABLE`` is held, not returned
     - ``port 1 still sending 5000 cycles later``, then ``STALE_DROPPED 1 is
       3, expected 0`` once partition 1 is back
   * - The stale rule ignores whether the partition takes part
     - ``STALE_DROPPED 1 after three stale banks with partition 1 out is 3,
       expected 0``
   * - The ahead rule ignores whether the partition takes part
     - ``AHEAD_DROPPED 0 is 3 after three banks with partition 0 out,
       expected 0``

The bench beside the testbench that counts ahead drops on every port
(``ahead_drop_tb``) and the unit testbench of the top control
(``top_control_tb``) keep every partition in ``ENABLE`` while they send
stale or ahead banks, so neither relies on the old rule. Both pass on the
ECO's RTL and on the RTL of release 1.1 in the four-state simulator, and
``ahead_drop_tb`` also passes on the ECO's RTL in Verilator.

Run eco-bench-1 is sign-off's lock, design, bench, coverage and mutant
checks on the ECO's configuration (``--only lock,design,bench,coverage,mutants``)
at commit 1c92e83. Every check passed: the nineteen bench items, 98.6% of
lines and 96.8% of branches, and 27 of 30 mutants and 19 of 20 in control.
The survivors are 3, 16, 24 and 94, the same as for release 1.1 (see
Mutants above).

What is not checked
~~~~~~~~~~~~~~~~~~~

* A bank from a port held in reset is not tried. It can't reach the aligner
  in the slice, because a partition offers a bank only while its own copy of
  the port's state is up, and that copy falls in the same cycle as the
  aligner's. The bench ``port_down_tb`` binds a check
  (``aligner_port_down_check``) to the aligner, which fails the run on any
  cycle in which the aligner's ``offer`` holds a port whose ``port_up`` bit
  is low. It counts the cycles with a port down once every port has been up
  since the last core reset, and a run that resets a port while the core
  runs but never shows one down at the aligner fails too. ``make
  tests-extra`` runs it in both simulators at a core period of 0.8 ns
  (``CORE_PERIOD_NS``), on the testbench's ``reset_port``, ``reset_core``,
  ``review_align`` and ``ahead_drops`` with seed 1 (``make
  tests-extra-port_down``) and on the settling-synchronizer testbench's
  ``reset_port`` and ``reset_core`` with seeds 1 to 3 (``make
  tests-extra-settle_port_down``). In run probe-1, at commit 86dc0cb, every
  run passed with no offer from a port that was down. The cycles with a
  port down were these:

  .. list-table::
     :header-rows: 1

     * - Testbench
       - Run
       - Seed
       - Verilator
       - Four-state
     * - slice
       - ``reset_port``
       - 1
       - 976
       - 951
     * - slice
       - ``reset_core``, ``review_align``, ``ahead_drops``
       - 1
       - 0
       - 0
     * - settling synchronizer
       - ``reset_port``
       - 1, 2, 3
       - 963, 978, 977
       - 928, 968, 947
     * - settling synchronizer
       - ``reset_core``
       - 1, 2, 3
       - 0
       - 0

  In each ``reset_port``, port 2 is down in all but at most two of these
  cycles. About ten of them, with the other ports down too, come when the
  test-mode check at the start of the run drops all resets at once and the
  core reset has not yet reached the aligner. The rest follow the reset of
  port 2 alone. In the other runs no port goes down while the aligner runs,
  because a core reset also resets the aligner, so there the check sees only
  the offers of bring-up.

  With the partition's offer no longer held low while its port is down, in
  a copy of the RTL that is not kept, ``reset_port`` failed in both
  simulators with ``ERROR: aligner offer 1111 from a port that is down
  (port_up 1011)``, and the testbench's own checks raised no error in that
  run. With the aligner's ``port_up`` tied high in such a copy,
  ``reset_port`` failed in Verilator with ``BENCH FAIL: 1 port resets, but
  the aligner never saw a port down``. Only the unit testbench of the top
  control drives the aligner's port state directly, and it sends no stale
  or ahead bank while a port is down.
* A bank that is both stale and far ahead from a partition out of ``ENABLE``
  is not tried.
* A write to ``ENABLE`` in the cycle in which the aligner decides on a bank of
  that partition is not tried. Whether that bank is counted depends on the
  cycle, and the interface specification does not give the outcome.
* Only seed 1 was run.
