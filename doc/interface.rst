Interface
=========

hesdin-bsr takes one packet of uplink samples a resource block (RB) on each of
four fronthaul ports, forms 32 beams, keeps the eight strongest and sends them
as one section an RB on the egress stream when the air-time count reaches the
section's timestamp. This page gives every port, packet format and register of
the top level (``bsr_top``) and of the partition (``bsr_partition``), and the
outcome wherever two requests meet on one address or resource.

All ports are synchronous to the clock named in their row. Every reset is
active low and asynchronous at the pin. Bit 0 is the least significant bit, and
the first byte of a beat is ``tdata[7:0]``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 1.25 GHz, southwest corner
   * - ``rst_core_n``
     - in
     - async
     - Core-domain reset
   * - ``port_clk0`` to ``port_clk3``
     - in
     -
     - Fronthaul port clocks, 390.625 MHz, north edge above partition N
   * - ``rst_port0_n`` to ``rst_port3_n``
     - in
     - async
     - Port-domain resets
   * - ``rxN_tdata[63:0]``, ``rxN_tvalid``, ``rxN_tlast``
     - in
     - ``port_clkN``
     - Fronthaul ingress N, AXI4-Stream slave
   * - ``rxN_tready``
     - out
     - ``port_clkN``
     - Ingress N ready
   * - ``cfg_clk``
     - in
     -
     - Register port clock, 200 MHz, west edge
   * - ``rst_cfg_n``
     - in
     - async
     - Register port reset
   * - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``
     - in
     - ``cfg_clk``
     - Register request
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``cfg_clk``
     - Register acknowledge and read data
   * - ``air_time[63:0]``
     - in
     - ``core_clk``
     - Air-time count, one step a core cycle, east edge
   * - ``tx_tdata[63:0]``, ``tx_tvalid``, ``tx_tlast``
     - out
     - ``core_clk``
     - Egress, AXI4-Stream master, east edge
   * - ``tx_tready``
     - in
     - ``core_clk``
     - Egress ready
   * - ``test_mode``
     - in
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - ``core_clk``
     - 1 in scan shift
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - ``core_clk``
     - Scan chains; chains 4N to 4N+3 run through partition N, 16 to 19 through the top

Fronthaul packet
----------------

One packet carries one RB of 16 antennas: two header beats and 56 payload beats,
58 beats in all, with ``tlast`` on the last.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:0
     - Release timestamp, in air-time counts
   * - 1
     - 4:0
     - RB index, 0 to 23
   * - 1
     - 11:8
     - Symbol number, 0 to 13
   * - 1
     - 12
     - SRS occasion
   * - 2 to 57
     - 63:0
     - Payload bytes 8 x (beat - 2) to 8 x (beat - 2) + 7, first byte in bits 7:0

Bits of beat 1 that the table does not name are ignored. Antenna a (0 to 15)
takes payload bytes 28a to 28a + 27. Its first byte holds the block exponent in
bits 3:0 (bits 7:4 are ignored). The next 27 bytes are a bit stream of 24 signed
9-bit mantissas in the order I0, Q0, I1, Q1 to I11, Q11 (subcarriers 0 to 11),
each with its most significant bit first. The stream starts at bit 7 of the
first mantissa byte.

A packet is malformed, and is dropped and counted, when ``tlast`` comes before
beat 57, when beat 57 comes without ``tlast``, when the RB index is above 23 or
when the symbol number is above 13. After beat 57 without ``tlast`` the ingress
discards every beat up to and including the next ``tlast``. A dropped packet
leaves no trace in the grid banks.

A sample is the mantissa shifted left by the exponent, as a 16-bit signed value.
An exponent above 7 saturates every nonzero sample of that antenna to 32767 or
-32768 by its sign. ``SATURATED`` counts each such antenna as it is
decompressed, in every packet whose RB index and symbol are valid, whatever
becomes of the packet or its bank.

Egress section
--------------

A section carries the eight selected beams of one RB: two header beats and 28
payload beats, 30 beats in all, with ``tlast`` on the last. The payload has the
fronthaul format with beams in place of antennas: beam entry j (0 to 7) takes
payload bytes 28j to 28j + 27, an exponent byte and 27 bytes of mantissas.
Bits 7:4 of each exponent byte are 0.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - 63:0
     - Timestamp of the RB's packets
   * - 1
     - 4:0
     - RB index
   * - 1
     - 11:8
     - Symbol number
   * - 1
     - 12
     - SRS occasion
   * - 1
     - 13
     - Beam list valid (0: no SRS occasion has set the list of this RB yet, beams 0 to 7 are sent)
   * - 1
     - 19:16
     - Missing partitions, bit N for partition N
   * - 1
     - 24 + 5j + 4 : 24 + 5j
     - Beam number of entry j, j = 0 to 7
   * - 2 to 29
     - 63:0
     - Payload bytes, as in the fronthaul packet

Bits of beat 1 that the table does not name are 0.

Arithmetic
----------

Every figure below is exact. ``>>>`` is an arithmetic shift right (rounding
towards minus infinity), and sat16 clamps to -32768 and 32767.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Definition
   * - Weight
     - Codebook word g x 16 + a holds beams 4g to 4g + 3 for local antenna a.
       Beam 4g + c has its real part in bits 16c + 7 : 16c and its imaginary
       part in bits 16c + 15 : 16c + 8, both signed 8-bit.
   * - Product
     - For sample x = xi + j xq and weight w = wi + j wq, the conjugate product
       is pr = xi wi + xq wq and pq = xq wi - xi wq (exact, 26 bits). Each is
       rounded to 20 bits as (p + 32) >>> 6.
   * - Partial sum
     - The 20-bit products of the 16 antennas of a partition summed in 24 bits,
       for each beam and subcarrier.
   * - Beam value
     - The four partials summed in 26 bits (0 for a missing partition), then
       sat16((s + r) >>> n) with n = ``SCALE`` and r = 2^(n-1) for n above 0,
       else 0. Real and imaginary parts alike.
   * - Beam power
     - P = sum over the 12 subcarriers of I^2 + Q^2, 35 bits unsigned, then
       p = min((P + 4) >> 3, 2^32 - 1).
   * - Average
     - On an SRS occasion, for each beam of the RB: a = p if the RB has no
       average yet, else a + ((p - a) >>> m) with m = ``AVERAGE_WEIGHT``,
       computed in 33 bits. An SRS occasion updates its RB's averages and list
       whether or not its section is sent.
   * - Beam list
     - On an SRS occasion, the eight beams with the largest averages after the
       update, in falling order, ties to the lower beam number first. The
       section of an SRS occasion carries the list that its own update sets.
   * - Exponent
     - For each listed beam, the smallest e from 0 to 7 for which every one of
       its 24 values v has -256 <= v >>> e <= 255.
   * - Mantissa
     - v >>> e, as 9 bits.

The average and the list of an RB index are kept until ``AVERAGE_RESET`` or a
core reset clears them.

Release timing
--------------

A section with timestamp T is offered (``tx_tvalid`` rises with its first beat)
in a cycle whose ``air_time`` lies from T to T + 5. Once offered, the section is
sent whole, beat after beat as ``tx_tready`` accepts them, and ``tx_tvalid`` and
``tx_tdata`` hold until each beat is accepted.

The section queue decides on each section when its header arrives, 202 core
cycles before its last word is written, in this order:

1. Out of order, dropped and counted in ``QUEUE_ORDER``: its timestamp is below
   that of the last section queued.
2. Late, dropped and counted in ``QUEUE_LATE``: its timestamp is below the
   registered air time plus ``GUARD``, or below the last queued timestamp plus 32.
3. Overflow, dropped and counted in ``QUEUE_OVERFLOW``: fewer than 15 of the
   512 queue words are free.

After a core reset no section counts as the last queued.

The egress takes a section only once its last word is written. With the egress
idle and the last word written in a cycle whose ``air_time`` is T - 6 or less,
the section is offered when ``air_time`` is T + 3. A last word written at T - 5
or T - 4 moves the offer to 9 cycles after the write. A head section that can
no longer be offered by T + 5, because an earlier section is still being sent
or because its last word was written after T - 4, is dropped before any of its
beats is offered and counted in ``EGRESS_LATE``. The queue's late rule keeps
out the second case only for a large enough ``GUARD`` (section Registers).

Resource-block alignment
------------------------

A partition is taking part when its bit in ``ENABLE`` is set and its port is out
of reset (``STATUS``). Each partition offers its oldest full grid bank with its
tag (timestamp, RB index). Tags are ordered by timestamp, then by RB index. The
aligner works every cycle in this order:

1. A bank offered by a partition that is not taking part is returned
   unprocessed and counted nowhere, whether it is stale, far ahead or neither,
   so that a port reset never waits on it.
2. A bank whose tag is equal to or older than that of the last RB started is
   dropped and counted in ``STALE_DROPPED``.
3. A bank whose timestamp is more than ``HORIZON`` above the registered air
   time is dropped and counted in ``AHEAD_DROPPED``.
4. When every partition taking part offers a bank, the oldest tag starts with
   the partitions that hold it. The others taking part count in ``MISSING``
   and keep their banks.
5. When ``TIMEOUT`` cycles have passed since a partition taking part offered a
   bank without an RB start, the oldest tag offered starts with the partitions
   that hold it, and the others taking part count in ``MISSING``.

A returned or dropped bank is handed back with the same command spacing as a
started one. Rule 1 holds from release 1.2. Releases 1.0 and 1.1 applied the
stale and ahead rules first, and so counted such a bank in ``STALE_DROPPED``
or ``AHEAD_DROPPED``. An RB starts at most once an RB time (1,344 cycles with five MAC columns). A missing partition's partial sums
count as zero, and its bit is set in the section header, as is the bit of every
partition not taking part.

Register port
-------------

A master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and
holds all four until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The master then lowers ``reg_req``, and ``reg_ack`` falls
one cycle later. The next request may start once ``reg_ack`` is low. Outside
resets, an access takes at most five ``cfg_clk`` cycles from ``reg_req`` to
``reg_ack``, with two exceptions. A write to the high half of a codebook word
waits until the running RB has read its last weight, and is acknowledged once
its word is written, up to 1,376 core cycles (an RB time and 32 cycles) later
than another access. Its ``reg_ack`` therefore means that the word is in the
partition's codebook. The first access after a register port reset waits for
a high-half codebook write that the reset abandoned, as described below.

``reg_ack`` stays low while the register port or the core logic is in reset. A
request that is waiting when the core logic is reset, a high-half codebook
write whose word is not yet written among them, completes after the core
leaves reset, and a write may then take effect twice, which no register minds.
A request made in the first cycle after ``rst_cfg_n`` rises is served.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.
Counters are 16 bits and stop at 65,535 unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x42535201
     - Block identity
   * - 0x001
     - ``ENABLE``
     - RW
     - 0xF
     - Bit N takes partition N into the alignment
   * - 0x002
     - ``SCALE``
     - RW
     - 0
     - Bits 3:0, beam value shift n. A write takes effect from the next beam
       value formed, so the section of an RB in flight can carry values of
       both.
   * - 0x003
     - ``AVERAGE_WEIGHT``
     - RW
     - 0
     - Bits 3:0, averaging weight 2^-m. A write takes effect from the next
       beam whose average is updated.
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 0x0800
     - Bits 15:0, alignment time-out in core cycles
   * - 0x005
     - ``GUARD``
     - RW
     - 0x0040
     - Bits 15:0, queue guard time in core cycles. A ``GUARD`` below 207 lets
       the queue take sections whose last word is written too late for the
       egress, which drops them as late.
   * - 0x006
     - ``HORIZON``
     - RW
     - 0x00100000
     - Bits 31:0, largest accepted lead of a timestamp over the air time
   * - 0x007
     - ``COMMAND``
     - WO
     - 0
     - Bit 0 clears every counter, bit 1 clears every average and beam list (``AVERAGE_RESET``)
   * - 0x008
     - ``STATUS``
     - RO
     -
     - Bit N: port N is out of reset
   * - 0x010
     - ``RB_STARTED``
     - RO
     - 0
     - RBs started, 32 bits, wraps
   * - 0x011
     - ``SECTIONS_SENT``
     - RO
     - 0
     - Sections whose last beat was accepted, 32 bits, wraps
   * - 0x012, 0x013
     - ``FIRST_START``
     - RO
     - 0
     - Registered air time at the first RB start after a counter clear, low and high word
   * - 0x014, 0x015
     - ``LAST_START``
     - RO
     - 0
     - Registered air time at the last RB start, low and high word. Both
       ``FIRST_START`` and ``LAST_START`` are cleared with the counters. The
       two words are not held as a pair, so a start between their reads gives
       words of two starts.
   * - 0x020 + N
     - ``MALFORMED`` N
     - RO
     - 0
     - Malformed packets on port N
   * - 0x024 + N
     - ``SATURATED`` N
     - RO
     - 0
     - Antennas with an exponent above 7 on port N
   * - 0x028 + N
     - ``MISSING`` N
     - RO
     - 0
     - RBs started without partition N while it took part
   * - 0x02C + N
     - ``STALE_DROPPED`` N
     - RO
     - 0
     - Banks of partition N dropped as equal to or older than the last RB
       started, while partition N takes part
   * - 0x030 + N
     - ``AHEAD_DROPPED`` N
     - RO
     - 0
     - Banks of partition N dropped as too far ahead of the air time, while
       partition N takes part
   * - 0x034
     - ``QUEUE_LATE``
     - RO
     - 0
     - Sections dropped as late by the queue
   * - 0x035
     - ``QUEUE_ORDER``
     - RO
     - 0
     - Sections dropped as out of order
   * - 0x036
     - ``QUEUE_OVERFLOW``
     - RO
     - 0
     - Sections dropped for want of room
   * - 0x037
     - ``EGRESS_LATE``
     - RO
     - 0
     - Head sections dropped by the egress
   * - 0x400 to 0x7FF
     - ``CODEBOOK``
     - WO
     -
     - Bits 9:8 partition, 7:1 codebook word, 0 half (0: bits 31:0, 1: bits 63:32)

A write to the low half of a codebook word is held, and the write to the high
half writes the whole word into that partition's codebook. One low half is held
for the whole window: every high-half write, to any word of any partition,
takes the last low half written, and a low half alone changes nothing.
Codebook reads return 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Codebook write against an RB start
     - A write that is already waiting goes first. It waits until the running
       RB has read its last weight, and the next RB start waits until the
       write is done, up to 33 cycles later than it would otherwise start. A
       write served in the cycle in which an RB starts waits for that RB.
   * - Counter clear against an increment in the same cycle
     - The clear wins, and the increment is lost.
   * - ``AVERAGE_RESET`` against an average update
     - The reset wins for every RB whose update has not finished. An update
       that finishes later sets its RB's average from its own power alone.
   * - Queue write against release of the same word
     - Cannot meet: a word is written only while free, and freed only after
       its last read.
   * - Queue write against an egress read of the same SRAM
     - The read goes first, and the write waits a cycle.
   * - Register access during a core reset
     - Held until the core leaves reset, then served.
   * - Register access during a register port reset
     - Ignored; ``reg_ack`` stays low.
   * - Fronthaul beat during a reset of its port or of the core
     - Not accepted: ``rxN_tready`` is low.
   * - Two partitions with equal tags
     - Both start together, and the section and the average update take the
       symbol number and SRS flag of the lowest-numbered partition that
       starts.
   * - Stale and ahead drop of one bank
     - Counted as stale.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Behaviour
   * - ``rst_core_n``
     - Every ``rxN_tready`` falls within three port cycles, through a
       synchronizer. The core logic of both levels is cleared 16 core cycles
       after the reset is seen, so that no port is ready by then. The sections
       queued, the counters, the averages and the lists are lost, and
       ``tx_tvalid`` falls. The registers return to their reset values. The
       codebook and a held low half keep theirs. The port side keeps its
       state and the banks it holds. Banks that it had passed to the core are
       returned to it, and their RBs are lost. After release the ports become
       ready again within ten port cycles.
   * - ``rst_portN_n``
     - ``rxN_tready`` falls at once. The packet in progress on port N is lost.
       The core keeps the bank it is reading and finishes its RB. Port N stays
       idle until the core has returned every bank it held, then takes up the
       bank handshake again. While port N is in reset, partition N does not
       take part in the alignment.
   * - ``rst_cfg_n``
     - ``reg_ack`` falls. The registers, which live in the core domain, keep
       their values. A request in progress is abandoned. A high-half codebook
       write that already waits for the end of an RB still completes, and the
       first access after the reset waits for it.

Partition ports
---------------

The partition has the ports of one fronthaul interface without the index
(``port_clk``, ``rst_port_n``, ``rx_tdata``, ``rx_tvalid``, ``rx_tlast``,
``rx_tready``), ``core_clk``, ``rst_core_n``, ``test_mode``, ``scan_en``,
``scan_in[3:0]`` and ``scan_out[3:0]``, and the core-domain interface below.
Every core-domain port is registered inside the partition and at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``bank_ready``
     - out
     - A full grid bank waits to be started or dropped
   * - ``bank_tag[73:0]``
     - out
     - Its timestamp (73:10), SRS flag (9), symbol (8:5) and RB index (4:0)
   * - ``rb_start``
     - in
     - One-cycle pulse: process the waiting bank
   * - ``bank_drop``
     - in
     - One-cycle pulse: return the waiting bank unprocessed
   * - ``port_up``
     - out
     - The port side is out of reset and takes part in the bank handshake
   * - ``psum_valid``
     - out
     - A partial sum is on ``psum_data``
   * - ``psum_data[47:0]``
     - out
     - Imaginary part (47:24) and real part (23:0), signed
   * - ``psum_beam[4:0]``, ``psum_sc[3:0]``
     - out
     - Beam and subcarrier of the partial sum
   * - ``psum_last``
     - out
     - Last partial sum of the RB
   * - ``cb_we``, ``cb_addr[6:0]``, ``cb_wdata[63:0]``
     - in
     - Codebook write
   * - ``err_malformed``, ``err_saturated``
     - out
     - One-cycle pulses for the error counters

``rb_start`` and ``bank_drop`` come only while ``bank_ready`` is high, never
together, and not within 8 cycles of the previous one of either. ``rb_start``
comes at most once an RB time. With C MAC columns (five) the 32 beams form
ceil(32 / C) beam groups, and group g holds beams Cg to Cg + C - 1 (the last
group only beams 30 and 31). The partition gives the partial sums of one
subcarrier of one beam group in consecutive cycles, lowest beam first, in the
order beam group, subcarrier, at one subcarrier every 16 cycles.
The first comes a fixed number of cycles after ``rb_start``, equal in every
partition. A codebook write comes only when no RB has run for 32 cycles.
