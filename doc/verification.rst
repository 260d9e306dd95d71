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
     - Sets the ``core_clk`` period (default 0.8889)

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Stimulus
   * - ``core_clk``
     - 0.8889 ns
   * - ``port_clk0`` to ``port_clk3``
     - 2.560, 2.562, 2.558 and 2.560 ns, each with its own phase
   * - ``cfg_clk``
     - 5 ns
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
     - 0, except that ``reset_port`` first holds ``test_mode`` at 1

Every run first releases the resets, checks ``ID`` and the reset values of the
registers, waits for ``STATUS`` to show every port up and programs the DFT
codebook of every partition (1,024 writes). Beam b of global antenna n has the
weight 127 exp(j 2 pi n b / 32), rounded to the nearest integer in each part.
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

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Run
     - What it checks
     - Design review finding
   * - ``workload``
     - 12 RBs with every port saturated and timestamps one RB time (1,344
       cycles) apart, RB indices 0 to 3 in turn with SRS occasions on two of
       every three, so that averages update again and again
       (``AVERAGE_WEIGHT`` 2). Fails unless every RB leaves with no drop.
       Prints ``FIGURE rb_cycles N`` from ``FIRST_START``, ``LAST_START`` and
       ``RB_STARTED``, and fails unless N equals the RB time.
     - Grid write bandwidth (every sample reaches the sections), throughput
       figure
   * - ``reset_core``
     - Two core resets in mid-traffic with the default registers. A register
       request waits through the first and is served after it, and a request
       in the first cycle after the second is served. ``tx_tvalid`` and every
       ``rxN_tready`` are low 24 core cycles into the reset. RBs in flight may
       be lost or partial, and every later RB must leave whole. Port 0 gives
       a one-beat packet and an antenna with exponent 8 before the first
       reset and again after the second. ``MALFORMED`` 0 and ``SATURATED`` 0
       must read 1 before the first reset, 0 after each reset and 1 at the
       end, so a reset neither keeps a count nor sends an event on its
       release.
     - Beats accepted in reset
   * - ``reset_port``
     - Before the normal bring-up, every domain runs from ``core_clk`` with
       ``test_mode`` at 1 and ``scan_en`` at 0, as in capture. Every
       ``rxN_tready`` must be high 100 cycles after the resets are released,
       and ``ID`` and ``STATUS`` must read right. Then port 2 is reset halfway
       through the third RB. ``rx2_tready`` falls at once, ``STATUS`` shows
       the port down and must show it up again within two RB times
       (3,072 cycles) of the release, the running RB must leave whole and
       correct, and the next six RBs may go without partition 2. Port 2 gives
       a one-beat packet and an antenna with exponent 12 before its reset, and
       ``MALFORMED`` 2 and ``SATURATED`` 2 must read exactly 1 after the
       reset and at the end, so that a port reset alone sends no error event.
       Then the register port is
       reset with a request in progress, a request in the first cycle after
       the reset is served, and ``SCALE`` and ``AVERAGE_WEIGHT`` keep their
       values. Last, the counters are cleared as the last access before a
       register port reset, which is held while one RB passes. ``RB_STARTED``
       and ``SECTIONS_SENT`` must then read 1, because a reset must not
       repeat a finished access. This is done twice, with one and with two
       accesses between a reset pulse and the clear, so that the reset
       follows an odd and an even number of accesses.
     - Port-only reset, beats accepted in reset
   * - ``review_data``
     - Eight RBs each carry plane waves on four beams over the 64 antennas, so
       that every beam is the strongest in one RB, and the list must rank them
       by amplitude. One RB holds beam 0 at I = Q = 16,256 on every
       subcarrier (a power of 6.34e9) beside beam 5 at about 10,000, and beam
       0 must stay first. A plain RB then reuses the list of RB 0.
     - Beam power overflow, one codebook image for four antenna groups
   * - ``review_timing``
     - A section inside ``GUARD`` is dropped. Timestamps 32, 31 and 33 cycles
       after the last queued one, and an equal timestamp, give two sections
       sent and two ``QUEUE_LATE``. A section offered into 110 cycles of low
       ``tx_tready`` is sent whole, and the next, 40 cycles later, is dropped
       as ``EGRESS_LATE``. Three RBs follow with random ``tx_tready``.
     - Release latency with close timestamps
   * - ``review_align``
     - One malformed packet of each kind (early ``tlast``, no ``tlast`` on
       beat 57, RB index 25, symbol 14), each on its own port, leaves its RB
       flagged with that partition missing and the next RB whole. A packet of
       one beat, with ``tlast`` on beat 0, is followed at once by a whole
       packet on port 2 and counts in ``MALFORMED``. Two exponents above 7
       count in ``SATURATED``, and their antennas carry mantissas of 0, 1
       and -1 in every lane of a grid word. Banks 2^50 and 1.5 times
       ``HORIZON`` ahead are dropped as ``AHEAD_DROPPED``. A port held back
       past ``TIMEOUT`` (set to 0x700) gives a time-out start, whose distance
       from the previous start is measured, and its late bank with the same
       tag is dropped as ``STALE_DROPPED`` without a second average update.
       Partition 0 is taken out by ``ENABLE`` for two RBs, and its packet for
       the first of them, sent while it is out, leaves no count. These two
       RBs and the one that misses partition 0 through a malformed packet
       have symbols 12 and 13, so the symbol in their headers comes from the
       other partitions with bit 1 clear. Then the
       counters, ``FIRST_START`` and ``LAST_START`` and the averages are
       cleared.
     - Aligner loses a whole RB
   * - ``review_queue``
     - 36 RBs with timestamps 40 cycles apart, far ahead, fill the queue:
       34 are queued and 2 counted in ``QUEUE_OVERFLOW``. Four more RBs after
       the queue has drained are written past the end of the buffer.
     - Release latency with close timestamps (queue room)
   * - ``mixed``
     - 10 RBs with random gaps between beats on every port, ``tx_tready``
       high half the time, every exponent from 0 to 7, ``SCALE`` 7 and
       ``AVERAGE_WEIGHT`` 15. Then four SRS RBs of fresh RB indices with 60
       ``AVERAGE_RESET`` writes during their updates, whose sections must all
       leave as without the writes.
     - Grid write bandwidth, ``AVERAGE_RESET`` against an update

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

What is not checked
-------------------

* ``QUEUE_ORDER`` cannot count. The aligner starts RBs in rising tag order
  and drops older banks as stale, so no section reaches the queue with a
  timestamp below the last one queued. No run tries it.
* A bank that is both stale and too far ahead is not tried, because the RB
  that it repeats would stay at the head of the queue until its release.
* A codebook write against an RB start and a counter clear against an
  increment are not tried. The testbench writes the codebook and clears the
  counters only while no RB runs. A single ``AVERAGE_RESET`` that meets an
  update is not tried on its own, only within the burst below.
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
  register port, with no traffic and no scan shift.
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

Mutants
-------

Sign-off's mutant check of the top runs in CI, and the partition's runs in
its full sign-off. The partition's check builds the slice testbench with
every instance of the partition mutated and takes the same eight runs as the
top's. The figures below come from
``signoff run signoff/bsr_partition.toml --only bench,mutants`` and
``signoff run signoff/bsr_top.toml --only bench,coverage,mutants`` on the RTL
of commit 8c845a2 with the testbench described here.

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - In control logic
     - Eight runs together
   * - Partition
     - 28 of 30
     - 19 of 20
     - 16.9 s
   * - Top
     - 27 of 30
     - 18 of 20
     - 17.5 s

The bars are 26 of 30 and 14 of 20. These mutants survive, and no check that
follows the interface page can see them:

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Level
     - Mutant
     - Why no run sees it
   * - Partition
     - ``bank_control_core``: ``bank_tag`` not cleared by the core reset
     - The tag is loaded in the cycle in which ``bank_ready`` rises, and the
       aligner reads it only while ``bank_ready`` is high. The mutant changes
       ``bank_tag`` only while ``bank_ready`` is low, where the interface
       page gives it no value.
   * - Partition
     - ``ingress``: datapath clock gate enabled out of reset instead of in
       reset
     - The gate then also opens while the port is idle, which costs only
       power. In reset it stays closed unless a beat or a fill is pending,
       but the staging is zero whenever its fill is zero, so there is nothing
       to clear. Only a start with a nonzero staging, a zero fill and no beat
       could show it. The testbench cannot set such a state, and sign-off
       starts every run from all ones, where the first reset edge clears the
       staging.
   * - Partition
     - ``mac_sequencer``: start-of-group mark not cleared by the core reset
     - The mark can differ only in the first two cycles of a reset, while the
       weight buffer that takes it is held in reset too. A stray mark gets
       through only when the internal reset lasts exactly two cycles, from an
       ``rst_core_n`` pulse shorter than a core cycle, and falls on the first
       word of a beam group. It then swaps the two weight rings and starts a
       load while the array is idle, and the next RB start reloads the rings
       from the codebook. This follows from reading the RTL. No run tries
       such a pulse.
   * - Top
     - ``ingress``: ``~packet_open_next`` stuck at 1 in the next ready
     - After a one-beat packet the port takes the next beat a cycle early and
       still processes it correctly. Only the timing of ``rxN_tready``
       changes, which the interface page leaves open.
   * - Top
     - Grid regfile write clock inverted
     - Address, data and enable are registered on the rising edge, so the
       write lands half a cycle later with the same values. The core reads a
       bank only several cycles after the handshake, so zero-delay simulation
       cannot tell.
   * - Top
     - Test-mode bypass of a port reset synchronizer stuck off
     - In test mode the port reset is then released two cycles later, which
       nothing specifies.
   * - Top
     - ``power_avg``: start of a new update held back
     - Only visible when the next SRS RB's powers arrive while an update is
       still busy. RB starts are 1,344 cycles apart and an update takes about
       140 cycles, so this needs an update held back by resets, and the
       restart rule no longer allows that.
   * - Top
     - ``bank_control_port``: the four-cycle wait before the port side loads
       its toggles stuck at done
     - The wait covers synchronizers that settle in different cycles.
       Zero-delay simulation settles them together, so the wait makes no
       difference there. This is a weakness of the testbench: only a check
       with random synchronizer delays could show it.

Run reg-gating-1 repeated the top's check on the RTL with the register clock
gates of release 1.1. It gave 26 of 30 and 19 of 20, from a draw that moved
where the gates changed the text of the RTL. The ``ingress``, write clock,
test-mode bypass and ``power_avg`` mutants above survive again, and the
``bank_control_port`` one was not drawn. One new mutant survives: bit 14 of
the increment of partition 0's ``AHEAD_DROPPED`` counter stuck at 1. The
testbench drops ahead banks only on ports 1 and 2, so that counter never
moves. This is a weakness of the testbench, and none of its eight runs can
show the mutant.
