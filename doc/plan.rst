hesdin-bsr plan
===============

hesdin-bsr is one slice of an uplink beamspace section reducer. It takes
block-floating-point samples of 64 antennas on four fronthaul ports, forms 32 DFT
beams for each of 24 resource blocks (RBs) of a symbol, keeps the eight strongest
beams of each RB, recompresses them and releases them as sections on one egress
stream at air time. It is built in ASAP7 for a core clock of 1.25 GHz
(800 ps), the 1.25 GHz grade of the slice; releases 1.0 to 1.2 ran at
1.125 GHz (888.9 ps). The ports, formats and registers are specified in the interface page;
this page describes how the block works, how it is clocked and reset, and how it
is laid out.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - Macros
   * - partition
     - ``bsr_partition``
     - ``u_part0`` to ``u_part3``, identical
     - 19,400 (first planned at 23,000)
     - 2 x ``fakeregfile_128x64``, 1 x ``fakeram7_128x64``
   * - top
     - ``bsr_top``
     -
     - 29,500 of its own (first planned at 16,000)
     - 2 x ``fakeram_256x64``, 3 x ``fakeram_256x128``, 1 x ``fakeram_32x46``

The partition is hardened once and placed four times. It takes no parameter from
the top. Its number of MAC columns is fixed in the shared package. The cell
counts are those of synthesis (runs place-partition-2 and place-top-1),
which replaced the first estimates. The partition holds five MAC columns, the
largest number allowed, and still falls short of its first estimate. The top
exceeds its own, mostly in the register and counter bank, the section queue,
the egress buffer and the boundary registers, and stays within the locked
ceiling of 32,000 cells.

Data flow
---------

One RB is 12 subcarriers. A partition holds 16 antennas, so an RB is 192 complex
samples a partition. A MAC column forms one beam a cycle, so C columns take
192 x ceil(32 / C) cycles an RB. The array has five columns, which take 1,344
cycles an RB. A symbol of 35.7 us holds 40,179 core cycles, and its 24 RBs need
32,256, which leaves 20% free. Four columns (1,536 cycles, 8% free) would also
meet the symbol, and three (2,112 cycles) would not. Five columns were chosen
because they bring the partition nearest its planned 23,000 cells (run record
mac-columns).

Partition
~~~~~~~~~

``ingress`` (port clock)
   Takes one packet an RB, checks its form, decompresses the samples and writes
   them into the free grid bank in arrival order. Word a x 6 + k / 2 of a bank
   holds subcarriers k and k + 1 of antenna a, with I(k) in bits 15:0, Q(k) in
   31:16, I(k + 1) in 47:32 and Q(k + 1) in 63:48. A packet's 56 payload beats
   give 96 words, so the ingress stages beats and lowers ``rx_tready`` while the
   staging is full. It takes about 100 port cycles (256 ns) an RB, against
   1,365 ns in the core. The header is kept with the bank as its tag.

``decompress`` (port clock)
   Shifts each 9-bit mantissa left by its antenna's exponent into 16 bits, and
   saturates when the exponent is above 7.

Grid banks
   Two ``fakeregfile_128x64``, written in the port clock and read in the core
   clock, used in turn. A bank passes from the port side to the core side and
   back by the handshake described below.

Codebook
   One ``fakeram7_128x64`` in the core clock, written by the top between RBs.

``mac_array`` (core clock)
   Reads one grid word a cycle, in the order beam group, subcarrier, antenna.
   Each column multiplies the sample by the conjugate weight, rounds the
   product to 20 bits and adds 16 antennas in a 24-bit accumulator. The
   accumulate loop (the 24-bit add and its clear mux) takes one cycle. The
   16 x 8 products are split into byte products over two pipeline stages.
   Five weights do not fit one 64-bit codebook word, so the weights of a beam
   group (5 beams for 16 antennas) are loaded one group ahead into a
   double-buffered weight store, 32 codebook reads a group. The first grid read
   comes 34 cycles after the start and the first partial sum 56 cycles after
   it, in every partition alike.

``psum_out`` (core clock)
   Serializes the column results of one subcarrier onto the partial-sum port,
   one beam a cycle.

Top
~~~

``reg_port`` (register clock to core clock)
   Registers each request and passes it into the core clock by a
   request/acknowledge handshake with held data. The registers and counters live
   in the core clock.

``aligner``
   Starts an RB when every partition taking part offers a bank, drops banks that
   are stale or too far ahead, and starts without the slow partitions after the
   time-out (interface page, resource-block alignment).

``beam_sum``
   Adds the four partial sums, scales them to 16 bits and writes the two
   ``fakeram_256x64`` beam banks, one an RB in turn, at word beam x 6 +
   subcarrier / 2. The partials of all four partitions pass the same number of
   register stages.

``power_avg``
   On SRS occasions, sums each beam's power over the RB and updates its running
   average in ``fakeram_256x128``, word RB x 8 + beam / 4, beam b mod 4 in bits
   32(b mod 4) + 31 : 32(b mod 4).

``beam_select``
   Keeps the eight strongest averaged beams of an RB in ``fakeram_32x46``, word
   RB: entry j in bits 5j + 4 : 5j, valid in bit 40.

``recompress``
   During the next RB, reads the eight listed beams from the beam bank, finds an
   exponent for each and packs the section.

``section_queue``
   A circular buffer of 512 words of 128 bits in two ``fakeram_256x128``, 15
   words a section: word 0 holds beats 1 and 0 (beat 0 in bits 63:0), word i
   holds beats 2i + 1 and 2i. It holds 34 sections.

``egress``
   Holds the head section's first words in registers, compares the registered
   air time with its timestamp and sends it at air time. The stream leaves
   from an output register with a skid register at the east edge, so that
   ``tx_tready``, which arrives 400 ps into the cycle, reaches only the
   handshake flops. A section takes 30 cycles with ``tx_tready`` high, and one
   idle cycle separates two sections sent back to back.

Bank handshake
--------------

Each bank b has a toggle on each side. The port side flips ``port_toggle[b]``
when it passes a full bank to the core, and the core side flips
``core_toggle[b]`` when it returns the bank, after its last read or a drop. The
bank is free for the port side while the two agree and belongs to the core side
while they differ. Each side sees the other's toggles through two-flop
synchronizers. The bank's tag is held in port-domain registers that change only
while the bank is free, so the core side reads it as held data.

The core side also drives a level ``core_busy[b]`` that is high from the cycle it
takes bank b until one cycle after it flips ``core_toggle[b]``. It passes to the
port side through a synchronizer.

A reset of one side alone leaves the other side's state and banks alone:

* After a port reset, the port side waits until both ``core_busy`` levels have
  been low for four port cycles, then loads its toggles from the synchronized
  core toggles and, two cycles later, raises ``port_up``. The core side takes no
  new bank while the synchronized ``port_up`` is low, and finishes and returns
  the bank it holds.
* After a core reset, the core side loads its toggles from the synchronized port
  toggles, which returns every bank that the port had passed to it, and then
  raises ``core_up``. The port side starts no new bank and keeps ``rx_tready``
  low while the synchronized ``core_up`` is low.

A bank that the port was filling when the core was reset is filled and passed on
normally once ``core_up`` is high again.

Resets
------

Each domain has its own reset pin. Each level synchronizes the release of the
resets it uses with two asynchronously cleared flops, which ``test_mode``
bypasses. Functional registers use the synchronized reset synchronously, or have
no reset, so that each can become a scan flop. The core reset of each level is
delayed by 16 cycles after its synchronizer, so that the port sides see the core
reset through their own synchronizers and lower ``rx_tready`` first.

``rx_tready`` is the only functional register with an asynchronous clear, by the
raw port reset. It also falls synchronously while the synchronized core reset is
active, while no bank is free and while the staging is full.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func period
     - shift, capture
   * - ``core_clk``
     - ``core_clk``, southwest corner
     - 800 ps
     - 10 ns
   * - ``port_clk0`` to ``port_clk3``
     - north edge above partition N
     - 2,560 ps
     - ``core_clk`` through the test mux
   * - ``cfg_clk``
     - west edge
     - 5,000 ps
     - ``core_clk`` through the test mux

Every crossing uses a two-flop synchronizer for a level, a toggle synchronizer
for a pulse or a bank handshake, or a request/acknowledge handshake with held
data.

``core_clk`` reaches every core register of both levels 595 ps after the corner
pin, with 100 ps of skew over the hierarchy and 80 ps inside a partition. The
top's trunk runs from the southwest corner along the channel south of the
partitions and reaches the four partition pins with equal latency, about 230 ps.
Each partition's own tree takes the remaining 365 ps. The top's registers at
each partition boundary hang on the trunk beside that partition's pin.

Each port clock reaches its registers 350 ps after its north-edge pin, with
80 ps of skew. The test mux sits at the root of the port tree inside the
partition, and its test input is a branch from the partition's ``core_clk`` pin
balanced to the partition's core registers.

Each SRAM clock pin, and each port of a grid register file, has a clock
gate in front of it, enabled by that port's registered enable and held open by
``test_mode``, so that the macro is clocked only in the cycles in which it is
accessed. The kit's SRAM views draw 1.345 pJ on every edge of a clock pin,
accessed or not, and these pins drew 62.9 mW of the block's 95.95 mW of
design-set power before the gates (run power-baseline-1). The grid banks read
only the bank asked for. In the workload the grid read clocks run at 155 MHz
on average, the write clocks at 11 MHz and the codebook at 51 MHz (run
sram-gating-1).

The gates' clock inputs are taken off the tree before clock tree synthesis
and fed afterwards from the register tree of their domain through a tap of
their own, 37 to 41 ps ahead of their input registers at SS, measured at the
SRAM pin. The flow swaps each of these gates for ``ICGx8DC``, which drives
the pin's 25 fF in about 45 ps at SS, where ``ICGx1`` takes about 160 ps.
Before the gates, the pins were fed the same way through a buffer of their
own, 34 to 42 ps ahead of their input registers at SS. At FF the lead is 18 to
34 ps, less than the SRAM views' 55 ps input hold, yet the SRAM inputs meet
hold at FF by 7.7 ps in the top and 7.8 ps in the partition, and no hold cell
has its worst path there (signoff-views-1, clock latency check and hold path
report).

The built trees are shorter than this budget. At SS the partitions' core
registers are reached 342.2 to 374.1 ps after the corner pin and the top's
own 350.1 to 356.7 ps after it, 31.9 ps of skew over both levels, and the
port registers after 198.4 to 206.5 ps (run signoff-views-1). The registers
of ``u_part2`` and ``u_part3`` are clocked 14 to 19 ps after those of
``u_part0`` and ``u_part1``, which gives most of that skew.

The top's tree balances its registers as one group against each partition
pin plus the insertion that the partition's timing view states, 193.1 ps at
SS for ``core_clk``. The views are timed on the routed partition's extracted
wires, and that path lies within 6 ps of the 198.8 ps at which the
partition's own sign-off reaches its registers on average behind a driven
pin, so the top's registers clock among the partitions'. The boundary
registers stay in the top's group rather than on the trunk beside each
partition pin, because the boundary paths gain nothing from the move. Into
the partitions, hold keeps +55.5 ps at FF and +140.0 ps at SS with no hold
cell. Out of the partitions, hold keeps +12.7 ps at FF, also with no hold
cell. Clocking the top's registers 30 ps later at SS (19 ps at FF) would
free no hold cell and need about 43 more at FF (signoff-views-1, hold path
report).

Clock gates (``ICGx1``, test enable from ``scan_en``) sit behind a wrapper and
gate the MAC array, the ingress datapath and the top's datapath stages while
they are idle, and every register bank that holds its value behind an enable
(section Clock gating).

Clock gating
------------

A register bank that holds its value behind an enable is clocked through a
gate of its own (``bsr_clock_gate``), whose enable is the condition under
which the bank loads. The bank then needs no hold mux in front of its flops,
and its clock pins stay quiet while it holds. Each register loads in exactly
the cycles in which it loaded in release 1.0:

* A synchronous reset needs a clock edge, so a bank with one has the reset in
  its enable (``!rst_n || write_strobe && access_addr == 12'h006`` for
  ``horizon``).
* A bank that keeps its value through reset has the reset in its enable the
  other way round (``rst_n && rb_done`` for the job fields of
  ``beam_select``).
* A bank that stood behind the gate of its unit has that gate's enable in its
  own wherever its load condition does not already imply it.

Every gate takes the unit's clock, never the output of another gate. In
``shift`` every gate is open, and in ``capture`` the gates follow their
functional enables.

Minimum bank
~~~~~~~~~~~~

The kit's Liberty at TT (RVT, 0.7 V) gives these energies, read at an input
slew of 20 ps on the VDD side. The switching energy of a clock pin is its
capacitance times the square of the supply, once a cycle.

.. list-table::
   :header-rows: 1

   * - Cell and event
     - Energy
   * - ``SDFHx1`` (or ``DFFHQNx1``) clock pin with D equal to Q, one cycle
     - 0.62 fJ (0.60 fJ)
   * - Flop clock pin capacitance, 0.48 fF
     - 0.23 fJ a cycle
   * - ``ICGx1`` clock pin, gate closed, one cycle
     - 0.17 fJ
   * - ``ICGx1`` clock pin and ``GCLK`` arc, gate open, one cycle
     - 1.19 fJ
   * - ``ICGx1`` clock pin capacitance, 2.19 fF
     - 1.07 fJ a cycle
   * - ``ICGx1`` ``ENA`` rising and falling while the clock is low
     - 0.82 fJ
   * - ``AO32x1`` or ``AO22x1`` hold mux output rising and falling
     - 0.32 to 0.44 fJ

A held scan flop therefore draws 0.85 fJ a cycle from its clock. A gate draws
1.24 fJ a cycle while closed and 2.26 fJ while open. For a bank of N flops that
loads in a share d of the cycles, and whose enable rises in a share p of them,
the gate saves 0.85 N (1 - d) - 1.24 - 1.02 d - 0.82 p fJ a cycle. The enable
logic costs a little more, and the hold muxes that go and the data toggles
they no longer pass add to the saving. A bank that loads every other cycle
(d = p = 0.5) gains from 6 flops, and one that loads in one cycle of ten gains
from 2. The gate's area of 0.262 um2 is a little more than that of two
``AO32x1`` muxes (0.117 um2 each), and its clock pin loads the tree as 4.6
flops do.

The minimum bank is 8 flops. A bank of 8 gains while it loads in up to about
65% of the cycles, which leaves room for the enable logic, the wire of the
gated net and a buffer that the clock tree may place behind the gate. The
narrower banks of this design are state registers and short counters, and
several have an enable for each bit, so they keep their hold muxes.

Gated banks
~~~~~~~~~~~

.. list-table:: Gates of release 1.1 (flops from the synthesized netlists of run reg-gating-1)
   :header-rows: 1
   :widths: 22 38 10 30

   * - Unit
     - Registers
     - Flops
     - Enable
   * - ``bsr_top``
     - ``path_rb_tag``, ``path_rb_missing``
     - 78
     - ``align_start``
   * - ``u_registers``
     - ``enable``, ``scale``, ``average_weight``
     - 12
     - reset, or a write to 0x001 to 0x003
   * - ``u_registers``
     - ``timeout``, ``guard``, ``horizon``, one gate each
     - 16, 16, 32
     - reset, or a write to its address
   * - ``u_registers``
     - ``codebook_low``
     - 32
     - a write to a low codebook word
   * - ``u_registers``
     - ``codebook_partition``, ``cb_addr``, ``cb_wdata``
     - 73
     - a write to a high codebook word
   * - ``u_registers``
     - ``first_start``, ``last_start``, one gate each
     - 64, 64
     - reset, a counter clear or a start (the first start for ``first_start``)
   * - ``u_registers``
     - ``access_rdata``
     - 32
     - ``access_valid``
   * - ``u_registers``
     - each of the 26 event counters, with its limit flag
     - 17 or 33
     - reset, a clear, or an increment below the limit
   * - ``u_aligner``
     - ``last_key``, ``start_tag``, ``start_missing``, ``start_air_time``
     - 211
     - ``can_start``
   * - ``u_section_queue``
     - ``header``, ``header_last``
     - 129
     - a header word taken
   * - ``u_section_queue``
     - ``last_time``
     - 64
     - ``accept``
   * - ``u_section_queue``
     - ``write_base``, ``write_index``
     - 13
     - reset or ``push``
   * - ``u_section_queue``
     - ``stage_address``, ``stage_data``, ``stage_last``
     - 138
     - ``push``
   * - ``u_egress``
     - ``head_word[0]``, ``head_word[1]``, one gate each
     - 128 each
     - a read return with its tag
   * - ``u_egress``
     - ``fifo[0]`` to ``fifo[3]``, one gate each
     - 128 each
     - a push into the entry
   * - ``u_egress``
     - ``high_half``
     - 64
     - ``launch`` or ``load_even``
   * - ``u_egress``
     - ``skid_data``, ``skid_last``
     - 65
     - a beat while the skid register is empty
   * - ``u_egress``
     - ``tx_tdata``
     - 64
     - a beat waiting, with the four load enables kept behind the gate
   * - ``u_egress``
     - ``head_base``, ``send_base``, one gate each
     - 9, 9
     - reset or ``take``, and ``launch``
   * - ``u_beam_sum``
     - ``pending_tag``, ``pending_missing``, and ``current_tag``,
       ``current_missing``, one gate each
     - 78, 78
     - ``rb_start``, and the first beam value
   * - ``u_beam_sum``
     - ``even_value``, one gate a lane
     - 5 x 32
     - an even subcarrier of the lane
   * - ``u_beam_sum``
     - ``bank_data``, one gate a bank
     - 2 x 64
     - ``read_capture`` of the bank
   * - ``u_power_avg``
     - ``accumulator``, one gate a lane
     - 5 x 35
     - ``q2_valid`` for the lane
   * - ``u_power_avg``
     - ``word_power``, one gate a lane, and ``scratch_word``
     - 3 x 32, 128
     - the lane's final power, and ``word_done``
   * - ``u_power_avg``
     - ``raw_word``, ``average_word``, one gate each
     - 128, 128
     - its capture, or ``lane_step``
   * - ``u_power_avg``
     - ``difference``, ``lane_power``, ``lane_average``, and ``shifted``
     - 97, 32
     - ``lane_step``, and ``shift_step``
   * - ``u_power_avg``
     - ``result_word`` and the candidate
     - 166
     - ``result_step``
   * - ``u_beam_select``
     - ``entry_value``, ``entry_beam``, one gate an entry
     - 8 x 37
     - ``insert_valid`` and the entry's ``beats``
   * - ``u_beam_select``
     - ``job_tag``, ``job_missing``, ``job_bank``, ``rb_index``
     - 84
     - ``rst_n && rb_done``
   * - ``u_recompress``
     - ``beam_list``
     - 40
     - ``start``
   * - ``u_recompress``
     - ``record``, one gate for the exponent byte and one a slot
     - 8, 6 x 36
     - its load in ``PACK``, or a shift
   * - ``u_recompress``
     - ``assembly``, one gate a chunk, and ``section_data``
     - 3 x 32, 128
     - ``emit`` into the chunk, and ``start`` or the fourth chunk
   * - ``u_psum_out`` (partition)
     - the last column's held sum
     - 48
     - ``load``

The top has 96 new gates in front of 4,689 flops, and the partition one in
front of 48. The single gate of the update pass in ``power_avg`` has gone,
because each register behind it now has a gate of its own.

The four load enables of ``tx_tdata`` stay in front of its flops, because
they hold ``tx_tready``, which arrives 400 ps into the cycle and must reach
no gate. Its gate opens whenever a beat waits and leaves the choice to them.

Banks left as they were
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Registers
     - Flops
     - Reason
   * - ``u_reg_port``: ``held_we``, ``held_addr``, ``held_wdata``,
       ``access_write``, ``access_addr``, ``access_wdata``, ``rdata_hold``,
       ``reg_rdata``
     - 154
     - Source and destination registers of the register port's crossings,
       which keep their structure.
   * - ``u_grid_banks``: ``tag_time``, ``tag_srs``, ``tag_symbol``, ``tag_rb``,
       and ``bank_tag`` of the core side
     - 148, 74
     - The bank tag crosses from the port clock as held data, so its registers
       on both sides keep their structure.
   * - SRAM input registers: ``ram_write_data`` of ``beam_sum``,
       ``power_avg`` and ``section_queue``, and ``ram_address`` of
       ``power_avg``, ``section_queue`` and ``beam_select``
     - 349
     - They drive macro pins straight and keep their structure, as do the
       SRAM enables.
   * - ``beam_select``: ``job_list``, ``job_list_valid``
     - 41
     - Loaded from the list SRAM in the process that drives that SRAM's
       enable and write, which stays as it is.
   * - ``aligner``: ``since_start``
     - 11
     - Counts in every cycle until 2,047 cycles after a start, and starts come
       every 1,344 cycles in the workload, so its enable is always high there.
   * - ``aligner``: ``wait_count``
     - 16
     - Loads, if only a zero, in every cycle but those at its limit.
   * - ``list_valid``, ``average_valid``, ``entry_valid``, and the state
       registers and short counters of every unit
     - under 8 each
     - Below the minimum bank, or with an enable for each bit.

Results
~~~~~~~

Run reg-gating-1 synthesized both levels before and after the change. The
top's own cells fell from 30,670 to 24,390 and their area from 4,597 to
3,989 um2, while its 8,128 flops stayed. The ``AO`` cells of the top fell
from 6,309 to 3,639. The partition fell from 19,401 to 19,215 cells, most of
it from a different result of synthesis in the unchanged MAC columns. In the
workload, no new gate is open in more than 2% of the cycles. You can measure
each gate's share of open cycles with ``make gate-duty``, which runs the
workload with a probe in every gate. By the figures
above, the new gates save about 4.3 mW at the top and 0.04 mW in each
partition at TT from the clock pins alone. This is an estimate, which the
sign-off power check of a new layout has not yet confirmed.

Scan
----

Scan flops (``SDFH``) replace the plain flops after the floorplan, and the chains
are stitched by location after the first global placement. Each partition has
four chains, one for its port domain and three for its core domain, and the top
has four, one of them for the register clock domain. No chain ends on the first
stage of a synchronizer. In ``shift`` and ``capture``, ``test_mode`` is 1, every
clock is ``core_clk`` at 10 ns and the reset synchronizers are bypassed.

RTL freeze
----------

The RTL is frozen at commit 8728dcc, the last change under ``rtl/``. From
here an RTL change needs a reason from a report, a review or a failing test,
and a run record. The outline frozen with it (partition core 87.372 x
96.120 um) came from a growth that held hold buffers that repair no longer
adds, so the partition's core was narrowed to the outline below to keep the
routed partition at 54% utilization. The top die is unchanged, and the
partitions stand 11 um apart in it. Both dies lie within the specification's
goals of 8,800 um2 and 80,923 um2.

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Die
   * - ``bsr_partition``
     - 86.076 x 96.120 um (84.834 um wide up to release 1.2)
     - 88.236 x 98.280 um (86.994 um wide up to release 1.2)
   * - ``bsr_top``
     - 397.980 x 196.830 um
     - 402.300 x 201.150 um


The 1.25 GHz grade
------------------

The grade keeps the function of release 1.2, whose aligner rule now stands
in the RTL, and every interface, port clock, test mode, port budget in
nanoseconds, layer, IR-drop split and cell ceiling. Only ``core_clk``
changes, to 800 ps with 24 ps of setup uncertainty, 10 ps of hold and 5%
OCV. The period is defined once, in ``constraints/core_clock.tcl``, and the
constraints, the design files for sign-off and the simulation targets read
it (constraints page, section Clocks and modes). Every path loses 86.2 ps
against release 1.2, so its worst paths at SS would stand at -44.4 ps in
the partition (the MAC columns' byte products) and -14.5 ps at the top
(the ``air_time`` capture).

.. list-table::
   :header-rows: 1

   * - Item
     - Budget or answer
   * - MAC columns' byte products
     - First the cells on the critical cone: LVT, then SLVT within 25% of
       a level's cells, and sizing, since standard-cell leakage is 0.09 mW of
       31.3 mW. Then the operand delivery, and a product register stage only
       if both fall short, because 340 flops a partition cost about 4% of the
       energy bound. No multicycle path.
   * - ``air_time`` capture, 490 ps input delay
     - The existing capture registers stand at the east-edge pins, on leaves
       within 5% of the period of the mean arrival.
   * - Egress ``tx_*``, 400 ps in and out
     - The existing launch and capture registers stand at the east-edge pins.
   * - Latency from ``air_time`` to ``tx_tvalid``
     - Unchanged. An idle egress offers at T + 3 and never after T + 5, so no
       stage can be added; registers move, none is added.
   * - Energy per RB
     - Design-set power at 800 ps, times ``rb_cycles``, times 0.8 ns, within
       5% of release 1.2's 37.445 nJ (31.343 mW x 1,344 x 0.8889 ns). The MAC
       array works in every cycle of the workload, so its clock gates hide no
       added flop.
   * - Partition outline
     - Sized again at 54% from the grade's scan-inserted netlist and its
       measured growth, within the 8,800 um2 goal and at most release 1.0's
       89.532 x 98.280 um. The top's outline stays, with channels of at most
       12 um.
   * - ``rb_cycles``
     - At most 1,536 core cycles, 1,344 today.

The layout's own timing repair met the MAC paths with the first step
alone. At placement it swapped and sized cells on the failing cones (run
grade-place-1: -66.3 ps before repair, +33.8 ps after it, 2.2% SLVT), so
the operand delivery and the RTL stay as they were. The ``air_time`` capture
closed at +7.2 ps in run signoff-grade-1 with its registers up to 110 um
from the pins. The registers of the east interface now stand in a strip
beside their pins (floorplan page). The run record
``runs/grade-closure-1.rst`` gives each step's gain at placement and at
sign-off.

Cell count
----------

The specification counts about 108,000 placed cells. The signed-off run
(signoff-views-1) holds 119,720, that is 21,081 in each partition and 35,396
at the top, counting every placed standard cell but taps, end caps, fill and
decap cells. The logic and registers that carry the function come to 107,809
of them, and the other 11,911 are repair buffers, hold cells, clock buffers
and ties. The last pass before the hold and repair fixes held 137,125
(cell-count-1, on route-partition-3 and route-top-4).

You can count a level's cells by class with ``make cell-classes``, which reads
the routed database of each level in the build folder (``CELLS_STAGE`` names
another stage, such as ``place_detail``) and writes
``checks/cells/<level>.txt`` there. It fails on a database that it can't read
and on a cell that fits no class, and ``make cell-classes-broken`` shows both.

.. list-table:: Classes of placed cells
   :header-rows: 1

   * - Class
     - Cells
   * - Logic
     - Combinational cells of the synthesized netlist, and gates that timing
       repair remapped
   * - Registers
     - Flops, scan flops, latches and clock gates
   * - Clock tree
     - Buffers and inverters on clock nets
   * - Hold cells
     - Cells that hold repair inserted (``hold<N>``) and any other hold buffer
       (``HB*``)
   * - Repair buffers
     - Other buffers and inverters that the layout added, by the names that
       repair gives them (``load_slew``, ``rebuffer``, ``split``, port
       buffers) or because the synthesized netlist lacks them
   * - Taps and ties
     - Tap and end cap cells, tie cells

Fill and decap cells and the macros are counted apart.

.. list-table:: Placed cells by class, before (cell-count-1) and after (signoff-views-1)
   :header-rows: 1

   * - Class
     - Partition before
     - Partition after
     - Top before
     - Top after
     - Four partitions and top, before
     - Four partitions and top, after
   * - Logic
     - 14,130
     - 14,188
     - 21,627
     - 22,357
     - 78,147
     - 79,109
   * - Registers
     - 5,142
     - 5,142
     - 8,132
     - 8,132
     - 28,700
     - 28,700
   * - Clock tree
     - 295
     - 240
     - 444
     - 318
     - 1,624
     - 1,278
   * - Hold cells
     - 2,155
     - 342
     - 6,125
     - 628
     - 14,745
     - 1,996
   * - Repair buffers
     - 573
     - 1,038
     - 11,069
     - 3,937
     - 13,361
     - 8,089
   * - Ties
     - 131
     - 131
     - 24
     - 24
     - 548
     - 548
   * - Total
     - 22,426
     - 21,081
     - 47,421
     - 35,396
     - 137,125
     - 119,720
   * - Taps and end caps
     - 1,208
     - 1,122
     - 8,421
     - 8,421
     - 13,253
     - 12,909

Cells without a function
~~~~~~~~~~~~~~~~~~~~~~~~

Three causes took most of the cells beyond the function in cell-count-1, and
the layout no longer has them (hold-repair-1):

* The router's crosstalk buffering put about 9,400 buffers on the top's nets
  into and over the partitions, 2,314 of them sized to hold buffers. No limit
  of the specification asks for it, and it is turned off.
* Hold was repaired twice, on placement estimates and on global routes, each
  time 10 ps beyond the constraints' own hold uncertainty, and ends that met
  hold were padded. Hold is now repaired once on global routes for the ends
  that miss, and after detailed routing on sign-off's extraction. The hold
  cells fell from 2,155 to 342 in each partition and from 6,125 to 555 at
  the top (628 in signoff-views-1).
* Other repairs took the hold buffers as small buffers (3,228 at the top).
  They are now free for hold repair alone.

The remaining repair buffers are mostly setup repair's (``rebuffer``, 2,403
at the top in hold-repair-1) and the port buffers. Placement's repair now
holds nets to a fanout of 32, which added about 350 buffers to each
partition and 1,000 at the top against signoff-clean-1, so that no scan
enable net breaks the slew limit at sign-off.

The inverters behind the flops' QN outputs stay. The library's scan flops
have only QN, and synthesis already reads QN directly where the logic wants
the complement. Of the 3,670 inverters behind a QN in the partition's
netlist, 2,674 feed a register or an SRAM, which needs the true value. Of
four synthesis settings tried on the partition, two added cells, one changed
nothing, and inferred clock gates saved cells but left the equivalence proof
undecided and would need a change to the scan flow (cell-count-1).

Cells by unit
~~~~~~~~~~~~~

The plan gave the top 16,000 cells of its own and each partition 23,000, one
figure for each level, with no share for each unit. ``make cells-by-unit``
counts the synthesized netlists by unit and writes
``checks/cells/<level>_units.txt``. A register or named cell belongs to the
unit of its instance path, and a gate of synthesis belongs to the units whose
registers, macros and outputs it feeds, in equal shares where it feeds
several, so a column can miss its total by a cell or two. The macros are
left out. The netlists are those that
route-partition-3 and route-top-4 were laid out from (cell-count-1). The
count fails on a cell whose output it doesn't know, which
``make cells-by-unit-broken`` shows.

.. list-table:: Synthesized cells of the top by unit (cell-count-1)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Logic
   * - ``u_beam_path.u_power_avg``
     - 6,551
     - 1,561
     - 4,990
   * - ``u_egress``
     - 4,455
     - 1,124
     - 3,331
   * - ``u_registers``
     - 3,923
     - 824
     - 3,099
   * - ``u_beam_path.u_beam_sum``
     - 3,226
     - 1,072
     - 2,154
   * - ``u_aligner``
     - 2,832
     - 365
     - 2,467
   * - ``u_section_queue``
     - 2,629
     - 910
     - 1,719
   * - ``u_beam_path.u_beam_select``
     - 2,101
     - 561
     - 1,540
   * - ``u_beam_path.u_recompress``
     - 1,825
     - 524
     - 1,301
   * - ``bsr_top`` itself (boundary registers)
     - 1,491
     - 983
     - 508
   * - ``u_reg_port``
     - 544
     - 180
     - 364
   * - Resets, synchronizers, clock mux and output ports
     - 106
     - 28
     - 78
   * - Total (plan 16,000)
     - 29,682
     - 8,132
     - 21,550

.. list-table:: Synthesized cells of the partition by unit (cell-count-1)
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Logic
   * - ``u_mac_array.g_column`` (five MAC columns)
     - 9,660
     - 1,100
     - 8,560
   * - ``u_mac_array.g_buffered`` (weight store)
     - 5,560
     - 2,716
     - 2,844
   * - ``u_ingress``
     - 1,475
     - 311
     - 1,164
   * - ``u_grid_banks``
     - 1,093
     - 394
     - 699
   * - ``u_mac_array`` (its own, ``u_psum_out``, ``u_sequencer``,
       ``u_codebook``, ``u_datapath_gate``)
     - 1,359
     - 515
     - 844
   * - Resets, synchronizers, clock mux, boundary registers and output ports
     - 249
     - 106
     - 143
   * - Total (plan 23,000)
     - 19,398
     - 5,142
     - 14,256

The top's registers alone take half of its plan. The library has no flop
with an enable, so each register that holds its value gets a gate before its
data pin that reads its own output. Every register is a ``DFFHQN`` that
stores its RTL value, because the sign-off's RTL check pairs registers by name
and polarity, so logic that needs the true value reads it through an inverter
after QN. At the top 5,091 such inverters follow the flops, and 3,035 of them
feed the flop's own hold gate. Synthesis already reads QN straight where the
logic takes the complement, and it has no option that takes these inverters
into the logic behind them while the registers keep their names and
polarity. Run cell-count-1 lists the trials.
