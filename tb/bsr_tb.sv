// Top-level testbench
`timescale 1ns / 1ps

module bsr_tb;

  import bsr_model_pkg::*;
  import bsr_tb_pkg::*;

  // Register map
  localparam int ADDR_ID = 12'h000;
  localparam int ADDR_ENABLE = 12'h001;
  localparam int ADDR_SCALE = 12'h002;
  localparam int ADDR_AVERAGE_WEIGHT = 12'h003;
  localparam int ADDR_TIMEOUT = 12'h004;
  localparam int ADDR_GUARD = 12'h005;
  localparam int ADDR_HORIZON = 12'h006;
  localparam int ADDR_COMMAND = 12'h007;
  localparam int ADDR_STATUS = 12'h008;
  localparam int ADDR_RB_STARTED = 12'h010;
  localparam int ADDR_SECTIONS_SENT = 12'h011;
  localparam int ADDR_FIRST_START = 12'h012;
  localparam int ADDR_LAST_START = 12'h014;
  localparam int ADDR_MALFORMED = 12'h020;
  localparam int ADDR_SATURATED = 12'h024;
  localparam int ADDR_MISSING = 12'h028;
  localparam int ADDR_STALE_DROPPED = 12'h02C;
  localparam int ADDR_AHEAD_DROPPED = 12'h030;
  localparam int ADDR_QUEUE_LATE = 12'h034;
  localparam int ADDR_QUEUE_ORDER = 12'h035;
  localparam int ADDR_QUEUE_OVERFLOW = 12'h036;
  localparam int ADDR_EGRESS_LATE = 12'h037;
  localparam int ADDR_CODEBOOK = 12'h400;

  // Timing of the traffic
  // RB time of five MAC columns; the other runs space their timestamps as for
  // four columns, so that they pass with either array
  localparam longint RB_TIME = 1344;
  localparam longint RB_CYCLES = 1536;
  localparam longint RELEASE_LEAD = 7000;
  localparam int MAX_ERRORS = 20;

  // Clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic port_clk[PARTITIONS];
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_port_n[PARTITIONS];
  real core_period;

  // Fronthaul ports
  logic [63:0] rx_tdata[PARTITIONS];
  logic rx_tvalid[PARTITIONS];
  logic rx_tlast[PARTITIONS];
  wire rx_tready[PARTITIONS];

  // Register port
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire reg_ack;

  // Air time and egress
  logic [63:0] air_time;
  wire [63:0] tx_tdata;
  wire tx_tvalid;
  wire tx_tlast;
  logic tx_tready;

  // Test pins
  logic test_mode;
  logic scan_en;
  logic [19:0] scan_in;
  wire [19:0] scan_out;

  bsr_top dut (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .port_clk0    (port_clk[0]),
    .port_clk1    (port_clk[1]),
    .port_clk2    (port_clk[2]),
    .port_clk3    (port_clk[3]),
    .rst_port0_n  (rst_port_n[0]),
    .rst_port1_n  (rst_port_n[1]),
    .rst_port2_n  (rst_port_n[2]),
    .rst_port3_n  (rst_port_n[3]),
    .rx0_tdata    (rx_tdata[0]),
    .rx0_tvalid   (rx_tvalid[0]),
    .rx0_tlast    (rx_tlast[0]),
    .rx0_tready   (rx_tready[0]),
    .rx1_tdata    (rx_tdata[1]),
    .rx1_tvalid   (rx_tvalid[1]),
    .rx1_tlast    (rx_tlast[1]),
    .rx1_tready   (rx_tready[1]),
    .rx2_tdata    (rx_tdata[2]),
    .rx2_tvalid   (rx_tvalid[2]),
    .rx2_tlast    (rx_tlast[2]),
    .rx2_tready   (rx_tready[2]),
    .rx3_tdata    (rx_tdata[3]),
    .rx3_tvalid   (rx_tvalid[3]),
    .rx3_tlast    (rx_tlast[3]),
    .rx3_tready   (rx_tready[3]),
    .cfg_clk      (cfg_clk),
    .rst_cfg_n    (rst_cfg_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .air_time     (air_time),
    .tx_tdata     (tx_tdata),
    .tx_tvalid    (tx_tvalid),
    .tx_tlast     (tx_tlast),
    .tx_tready    (tx_tready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run state
  string test_name;
  int seed;
  int errors;
  bsr_model model;
  rb_entry entries[$];
  int entry_count;
  int sections_received;
  int sections_dropped;
  int sections_base;
  int test_id;

  // Loops around register accesses take their bounds from variables, so that
  // they are not unrolled into one very large C++ function by Verilator.
  int partition_count = PARTITIONS;
  int codebook_words = CODEBOOK_WORDS;

  int test_running;
  port_item port_queue[PARTITIONS][$];
  bit gate_open[int];
  int entry_progress[PARTITIONS][int];
  int lost_packets[PARTITIONS];
  bit tx_hold_low;
  int tx_ready_percent;
  int port_gap_percent;

  // Report one failed check
  function automatic void fail(string message);
    errors++;
    if (errors > MAX_ERRORS) return;
    $display("[%0t] ERROR: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    if (errors < MAX_ERRORS) $display("[%0t] %s", $time, message);
  endfunction

  // Core clock from the sign-off period
  initial begin
    core_period = 0.8889;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    #0.211;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Port clocks on their own phases and slightly different periods
  initial begin
    port_clk[0] = 1'b0;
    #0.370;
    forever #1.280 port_clk[0] = ~port_clk[0];
  end

  initial begin
    port_clk[1] = 1'b0;
    #1.050;
    forever #1.281 port_clk[1] = ~port_clk[1];
  end

  initial begin
    port_clk[2] = 1'b0;
    #1.730;
    forever #1.279 port_clk[2] = ~port_clk[2];
  end

  initial begin
    port_clk[3] = 1'b0;
    #2.210;
    forever #1.280 port_clk[3] = ~port_clk[3];
  end

  initial begin
    cfg_clk = 1'b0;
    #0.900;
    forever #2.500 cfg_clk = ~cfg_clk;
  end

  // Air-time count
  initial begin
    air_time = 64'h0000_3A5C_0000_0000;
  end

  always @(posedge core_clk) begin
    air_time <= air_time + 64'd1;
  end

  // Egress ready
  always @(posedge core_clk) begin
    if (tx_hold_low) tx_tready <= 1'b0;
    else tx_tready <= ($urandom_range(99) < tx_ready_percent);
  end

  // Fronthaul drivers
  for (genvar n = 0; n < PARTITIONS; n++) begin : g_port
    port_item current;
    int position;
    int core_low_edges;

    initial begin
      current = null;
      position = 0;
      core_low_edges = 0;
    end

    always @(posedge port_clk[n]) begin
      // Retire an accepted beat
      if (rx_tvalid[n] && rx_tready[n] && current != null) begin
        if (entry_progress[n].exists(current.entry)) entry_progress[n][current.entry]++;
        else entry_progress[n][current.entry] = 1;
        position++;
        if (position == current.beats.size()) begin
          note($sformatf("port %0d took %s", n, current.label));
          current = null;
          position = 0;
        end
      end

      // Lose the packet in progress on a port reset
      if (!rst_port_n[n] && current != null && position > 0) begin
        note($sformatf("port %0d reset drops packet %s after %0d beats", n, current.label, position));
        lost_packets[n]++;
        current = null;
        position = 0;
      end

      // Take the next item once its gate is open
      if (current == null && port_queue[n].size() > 0) begin
        if (port_queue[n][0].gate == 0 || gate_open.exists(port_queue[n][0].gate)) begin
          current = port_queue[n].pop_front();
          position = 0;
        end
      end

      // Offer a beat, hold one that waits, or leave a random gap
      if (current != null && (rx_tvalid[n] && !rx_tready[n] || $urandom_range(99) >= port_gap_percent)) begin
        rx_tvalid[n] <= 1'b1;
        rx_tdata[n] <= current.beats[position];
        rx_tlast[n] <= current.lasts[position];
      end else begin
        rx_tvalid[n] <= 1'b0;
        rx_tdata[n] <= {$urandom, $urandom};
        rx_tlast[n] <= 1'($urandom);
      end
    end

    // Count port edges while the core reset is low
    always @(posedge port_clk[n]) begin
      if (rst_core_n) core_low_edges <= 0;
      else core_low_edges <= core_low_edges + 1;
    end

    // No beat is accepted while the port or the core is in reset. The core
    // reset reaches rx_tready through a synchronizer, so the first three port
    // edges after its fall are exempt.
    a_no_beat_in_reset: assert property (@(posedge port_clk[n])
        !(rx_tvalid[n] && rx_tready[n] && (!rst_port_n[n] || (!rst_core_n && core_low_edges >= 3))))
      else fail($sformatf("port %0d accepted a beat in reset", n));
  end

  // Register acknowledge stays low in reset
  int cfg_low_edges;
  int core_low_cfg_edges;

  initial begin
    cfg_low_edges = 0;
    core_low_cfg_edges = 0;
  end

  always @(posedge cfg_clk) begin
    cfg_low_edges <= rst_cfg_n ? 0 : cfg_low_edges + 1;
    core_low_cfg_edges <= rst_core_n ? 0 : core_low_cfg_edges + 1;
  end

  a_no_ack_in_reset: assert property (@(posedge cfg_clk)
      !(reg_ack && ((!rst_cfg_n && cfg_low_edges >= 1) || (!rst_core_n && core_low_cfg_edges >= 8))))
    else fail("reg_ack high in reset");

  // Egress monitor
  beat_t section_beats[$];
  bit offer_open;
  bit stalled;
  logic [63:0] held_data;
  logic held_last;
  logic [63:0] last_end_air;
  bit any_section_ended;

  initial begin
    offer_open = 0;
    stalled = 0;
    any_section_ended = 0;
    last_end_air = '0;
  end

  always @(posedge core_clk) begin
    if (!rst_core_n) begin
      if (section_beats.size() > 0) note("core reset cuts a section short");
      section_beats.delete();
      offer_open = 0;
      stalled = 0;
      any_section_ended = 0;
    end else begin
      // Hold data while stalled
      if (stalled && (!tx_tvalid || tx_tdata != held_data || tx_tlast != held_last)) begin
        fail("tx_tvalid or tx_tdata changed before the beat was accepted");
      end

      // Check the release window on the first beat
      if (tx_tvalid && !offer_open) begin
        longint lateness;
        offer_open = 1;
        lateness = longint'(air_time - tx_tdata);
        if (lateness < 0 || lateness > 5) begin
          fail($sformatf("section ts 0x%0h offered at air time 0x%0h (%0d after its timestamp)",
                         tx_tdata, air_time, lateness));
        end else if ((!any_section_ended || last_end_air + 64'd8 <= tx_tdata) && lateness != 3) begin
          fail($sformatf("section ts 0x%0h offered %0d cycles after its timestamp by an idle egress",
                         tx_tdata, lateness));
        end
      end

      // Collect accepted beats
      if (tx_tvalid && tx_tready) begin
        section_beats.push_back(tx_tdata);
        if (tx_tlast != (section_beats.size() == SECTION_BEATS)) begin
          fail($sformatf("tx_tlast is %0d on beat %0d", tx_tlast, section_beats.size() - 1));
        end
        if (tx_tlast || section_beats.size() == SECTION_BEATS) begin
          check_section(section_beats);
          section_beats.delete();
          offer_open = 0;
          last_end_air = air_time;
          any_section_ended = 1;
        end
      end

      stalled = tx_tvalid && !tx_tready;
      held_data = tx_tdata;
      held_last = tx_tlast;
    end
  end

  // Retire an entry that left no section
  function automatic void retire_unsent(rb_entry entry);
    if (entry.fate == FATE_SEND) fail($sformatf("%s left no section", entry.name()));
    else note($sformatf("%s left no section, as allowed", entry.name()));
    sections_dropped++;
  endfunction

  // Compare one section with the model
  function automatic void check_section(beat_t beats[$]);
    rb_entry entry;
    bsr_section expected;
    beat_t expected_beats[$];
    logic [63:0] timestamp;
    int rb;
    logic [3:0] missing;
    int mismatches;
    int match;

    timestamp = beats[0];
    rb = int'(beats[1][4:0]);
    missing = beats[1][19:16];

    // Find the entry of this tag and retire the ones it skips
    match = -1;
    foreach (entries[i]) begin
      if (match < 0 && entries[i].timestamp == timestamp && entries[i].rb == rb) match = i;
    end
    if (match < 0) begin
      fail($sformatf("unexpected section rb %0d ts 0x%0h", rb, timestamp));
      return;
    end
    repeat (match) retire_unsent(entries.pop_front());
    entry = entries.pop_front();
    sections_received++;
    if (beats.size() != SECTION_BEATS) begin
      fail($sformatf("%s has %0d beats", entry.name(), beats.size()));
      return;
    end
    if (entry.fate == FATE_DROP) fail($sformatf("%s was sent but must be dropped", entry.name()));

    // Check the missing partitions
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!missing[p] && !entry.present_allowed[p]) begin
        fail($sformatf("%s has partition %0d present", entry.name(), p));
      end
      if (missing[p] && entry.present_required[p]) begin
        fail($sformatf("%s has partition %0d missing", entry.name(), p));
      end
      if (!missing[p] && entry.packets[p] == null) begin
        fail($sformatf("%s: partition %0d sent nothing for this tag", entry.name(), p));
        return;
      end
    end

    // Compare with the model beat by beat
    expected = model.build_section(entry.timestamp, entry.rb, entry.symbol, entry.srs, entry.packets, missing);
    expected.to_beats(expected_beats);
    mismatches = 0;
    foreach (expected_beats[i]) begin
      if (beats[i] !== expected_beats[i]) begin
        if (mismatches < 4) begin
          fail($sformatf("%s beat %0d is 0x%016h, expected 0x%016h", entry.name(), i, beats[i],
                         expected_beats[i]));
        end
        mismatches++;
      end
    end

    // Check the strongest beams that the stimulus steered
    foreach (entry.strongest[j]) begin
      if (expected.beam[j] != entry.strongest[j]) begin
        fail($sformatf("%s: model lists beam %0d as entry %0d, stimulus steered beam %0d",
                       entry.name(), expected.beam[j], j, entry.strongest[j]));
      end
      if (int'(beats[1][24 + 5 * j +: 5]) != entry.strongest[j]) begin
        fail($sformatf("%s: section lists beam %0d as entry %0d, expected beam %0d", entry.name(),
                       beats[1][24 + 5 * j +: 5], j, entry.strongest[j]));
      end
    end

    note($sformatf("section %0d: %s, missing 0x%0h, list %s, beams %0d %0d %0d %0d %0d %0d %0d %0d: %s",
                   sections_received, entry.name(), missing, expected.list_valid ? "valid" : "unset",
                   expected.beam[0], expected.beam[1], expected.beam[2], expected.beam[3],
                   expected.beam[4], expected.beam[5], expected.beam[6], expected.beam[7],
                   (mismatches == 0) ? "match" : "MISMATCH"));
  endfunction

  // Register master, serving one request at a time in order
  bit request_write[$];
  int request_address[$];
  logic [31:0] request_data[$];
  logic [31:0] request_result[int];
  int requests_issued;
  int requests_done;

  initial begin
    requests_issued = 0;
    requests_done = 0;
    forever begin
      int wait_cycles;
      @(posedge cfg_clk);
      if (request_write.size() > 0) begin
        reg_req <= 1'b1;
        reg_we <= request_write[0];
        reg_addr <= request_address[0][11:0];
        reg_wdata <= request_data[0];
        wait_cycles = 0;
        do begin
          @(posedge cfg_clk);
          wait_cycles++;
          if (wait_cycles == 2000) fail($sformatf("no reg_ack for address 0x%03h", request_address[0]));
        end while (reg_ack !== 1'b1 && wait_cycles < 2000);
        request_result[requests_done] = reg_rdata;
        reg_req <= 1'b0;
        wait_cycles = 0;
        do begin
          @(posedge cfg_clk);
          wait_cycles++;
        end while (reg_ack !== 1'b0 && wait_cycles < 100);
        if (wait_cycles > 2) fail($sformatf("reg_ack fell %0d cycles after the request", wait_cycles));
        void'(request_write.pop_front());
        void'(request_address.pop_front());
        void'(request_data.pop_front());
        requests_done++;
      end
    end
  end

  // Queue a request and wait for its acknowledge
  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int ticket;
    ticket = requests_issued;
    requests_issued++;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    while (requests_done <= ticket) @(posedge cfg_clk);
    read_data = request_result[ticket];
    request_result.delete(ticket);
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
  endtask

  task automatic reg_read64(input int address, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(address, low);
    reg_read(address + 1, high);
    data = {high, low};
  endtask

  // New scoreboard entry with random packets
  function automatic rb_entry plan_rb(logic [63:0] timestamp, int rb, int symbol, bit srs,
                                      int min_exponent, int max_exponent, int mantissa_limit);
    rb_entry entry;
    entry = new(entry_count, timestamp, rb, symbol, srs);
    entry_count++;
    for (int p = 0; p < PARTITIONS; p++) begin
      entry.packets[p] = packet_maker::random_packet(timestamp, rb, symbol, srs, min_exponent, max_exponent, mantissa_limit);
    end
    entries.push_back(entry);
    return entry;
  endfunction

  // Queue a packet of an entry on its port
  function automatic void send_packet(int p, rb_entry entry, int gate = 0);
    port_item item;
    item = new();
    item.set_packet(entry.packets[p]);
    item.entry = entry.index;
    item.gate = gate;
    item.label = $sformatf("entry %0d", entry.index);
    port_queue[p].push_back(item);
  endfunction

  function automatic void send_all(rb_entry entry);
    for (int p = 0; p < PARTITIONS; p++) send_packet(p, entry);
  endfunction

  // Wait for core cycles
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait until the air time reaches a value
  task automatic wait_air(logic [63:0] value);
    while (air_time < value) @(posedge core_clk);
  endtask

  // Poll RB_STARTED until it reaches a count
  task automatic wait_rb_started(int count, int timeout_cycles);
    logic [31:0] started;
    longint limit;
    limit = longint'(air_time) + timeout_cycles;
    do begin
      reg_read(ADDR_RB_STARTED, started);
      if (longint'(air_time) > limit) begin
        fail($sformatf("RB_STARTED stays at %0d, waiting for %0d", started, count));
        return;
      end
    end while (int'(started) < count);
    note($sformatf("RB_STARTED reached %0d", started));
  endtask

  // Wait until every entry has left or been dropped
  task automatic wait_all_resolved();
    logic [63:0] last_timestamp;
    last_timestamp = '0;
    foreach (entries[i]) begin
      if (entries[i].timestamp > last_timestamp && entries[i].timestamp < air_time + 64'd100000000) begin
        last_timestamp = entries[i].timestamp;
      end
    end
    wait_air(last_timestamp + 64'd200);
    wait_core(50);
    while (entries.size() > 0) retire_unsent(entries.pop_front());
    foreach (port_queue[p]) begin
      if (port_queue[p].size() > 0) fail($sformatf("port %0d still holds %0d packets", p, port_queue[p].size()));
    end
    if (g_port[0].current != null || g_port[1].current != null || g_port[2].current != null
        || g_port[3].current != null) begin
      fail("a port is still sending a packet");
    end
  endtask

  // Read a counter and compare with its expected value
  task automatic check_counter(input int address, input string name, input int value);
    logic [31:0] data;
    reg_read(address, data);
    if (int'(data) != value) fail($sformatf("%s is %0d, expected %0d", name, data, value));
    else note($sformatf("%s = %0d", name, data));
  endtask

  task automatic read_counter(input int address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // Check that every started RB is accounted for
  task automatic check_conservation(int sent_here);
    int started;
    int sent;
    int queue_late;
    int queue_order;
    int queue_overflow;
    int egress_late;
    read_counter(ADDR_RB_STARTED, started);
    read_counter(ADDR_SECTIONS_SENT, sent);
    read_counter(ADDR_QUEUE_LATE, queue_late);
    read_counter(ADDR_QUEUE_ORDER, queue_order);
    read_counter(ADDR_QUEUE_OVERFLOW, queue_overflow);
    read_counter(ADDR_EGRESS_LATE, egress_late);
    note($sformatf("started %0d, sent %0d, queue late %0d, order %0d, overflow %0d, egress late %0d",
                   started, sent, queue_late, queue_order, queue_overflow, egress_late));
    if (sent != sent_here) fail($sformatf("SECTIONS_SENT is %0d, the testbench received %0d", sent, sent_here));
    if (started != sent + queue_late + queue_order + queue_overflow + egress_late) begin
      fail("RB_STARTED differs from the sections sent and dropped");
    end
  endtask

  // Check every per-port counter against expected values
  task automatic check_port_counters(int malformed[PARTITIONS], int saturated[PARTITIONS],
                                     int missing[PARTITIONS], int stale[PARTITIONS], int ahead[PARTITIONS]);
    for (int p = 0; p < partition_count; p++) begin
      if (malformed[p] >= 0) check_counter(ADDR_MALFORMED + p, $sformatf("MALFORMED %0d", p), malformed[p]);
      if (saturated[p] >= 0) check_counter(ADDR_SATURATED + p, $sformatf("SATURATED %0d", p), saturated[p]);
      if (missing[p] >= 0) check_counter(ADDR_MISSING + p, $sformatf("MISSING %0d", p), missing[p]);
      if (stale[p] >= 0) check_counter(ADDR_STALE_DROPPED + p, $sformatf("STALE_DROPPED %0d", p), stale[p]);
      if (ahead[p] >= 0) check_counter(ADDR_AHEAD_DROPPED + p, $sformatf("AHEAD_DROPPED %0d", p), ahead[p]);
    end
  endtask

  // Set the model and the registers alike
  task automatic configure(int scale, int average_weight);
    reg_write(ADDR_SCALE, scale);
    reg_write(ADDR_AVERAGE_WEIGHT, average_weight);
    reg_expect(ADDR_SCALE, scale, "SCALE");
    reg_expect(ADDR_AVERAGE_WEIGHT, average_weight, "AVERAGE_WEIGHT");
    model.scale = scale;
    model.average_weight = average_weight;
  endtask

  // Hold every reset with the inputs idle
  task automatic hold_resets();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    foreach (rst_port_n[p]) rst_port_n[p] = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    tx_hold_low = 1'b0;
    tx_ready_percent = 100;
    port_gap_percent = 0;
    foreach (rx_tvalid[p]) begin
      rx_tvalid[p] = 1'b0;
      rx_tdata[p] = '0;
      rx_tlast[p] = 1'b0;
    end
  endtask

  // Run every domain from core_clk, as in scan capture with scan_en low, and
  // check that the ports and the registers come up
  task automatic check_test_clocks();
    logic [31:0] status;

    hold_resets();
    test_mode = 1'b1;
    #40.3;
    rst_cfg_n = 1'b1;
    foreach (rst_port_n[p]) rst_port_n[p] = 1'b1;
    rst_core_n = 1'b1;
    note("resets released with test_mode high");

    // Check every port becomes ready and the registers answer
    wait_core(100);
    foreach (rx_tready[p]) begin
      if (rx_tready[p] !== 1'b1) fail($sformatf("rx%0d_tready is %b 100 cycles after reset in test mode", p, rx_tready[p]));
    end
    reg_expect(ADDR_ID, 32'h4253_5201, "ID in test mode");
    reg_read(ADDR_STATUS, status);
    if (status[3:0] != 4'hF) fail($sformatf("STATUS is 0x%0h in test mode", status));

    // Return to functional mode under reset
    hold_resets();
    #40.1;
    note("test mode left");
  endtask

  // Reset every domain and program the codebooks
  task automatic bring_up();
    logic [31:0] status;
    int polls;

    hold_resets();
    #100.3;

    // Release the domains in turn
    rst_cfg_n = 1'b1;
    #7.1;
    rst_port_n[2] = 1'b1;
    rst_port_n[0] = 1'b1;
    #3.3;
    rst_core_n = 1'b1;
    #5.9;
    rst_port_n[3] = 1'b1;
    rst_port_n[1] = 1'b1;
    note("resets released");

    // Check the identity and the reset values
    reg_expect(ADDR_ID, 32'h4253_5201, "ID");
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE");
    reg_expect(ADDR_SCALE, 32'h0, "SCALE");
    reg_expect(ADDR_AVERAGE_WEIGHT, 32'h0, "AVERAGE_WEIGHT");
    reg_expect(ADDR_TIMEOUT, 32'h800, "TIMEOUT");
    reg_expect(ADDR_GUARD, 32'h40, "GUARD");
    reg_expect(ADDR_HORIZON, 32'h0010_0000, "HORIZON");
    reg_expect(ADDR_RB_STARTED, 32'h0, "RB_STARTED");
    reg_expect(12'h009, 32'h0, "unlisted address 0x009");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'h4253_5201, "ID after a write");

    // Wait for every port to come up
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[3:0] != 4'hF && polls < 50);
    if (status[3:0] != 4'hF) fail($sformatf("STATUS is 0x%0h after reset", status));

    // Program the DFT codebook of every partition
    note("programming the codebooks");
    for (int p = 0; p < partition_count; p++) begin
      for (int word = 0; word < codebook_words; word++) begin
        logic [63:0] data;
        data = dft_codebook_word(p, word);
        model.codebook[p][word] = data;
        reg_write(ADDR_CODEBOOK + 256 * p + 2 * word, data[31:0]);
        reg_write(ADDR_CODEBOOK + 256 * p + 2 * word + 1, data[63:32]);
      end
    end
    reg_expect(ADDR_CODEBOOK + 3, 32'h0, "codebook read");
    note("codebooks programmed");
  endtask

  // Sustained workload
  task automatic run_workload();
    logic [63:0] base;
    logic [63:0] first_start;
    logic [63:0] last_start;
    int started;
    int rb_cycles;
    int zero[PARTITIONS];

    configure(2, 2);
    base = air_time + RELEASE_LEAD;
    for (int i = 0; i < 12; i++) begin
      rb_entry entry;
      if (i % 2 == 0) entry = plan_rb(base + RB_TIME * i, i % 4, i % 14, (i % 3) != 2, 0, 4, 256);
      else entry = plan_rb(base + RB_TIME * i, i % 4, i % 14, (i % 3) != 2, 0, 0, 8);
      send_all(entry);
    end
    note("workload: 12 RBs queued on every port");
    wait_all_resolved();

    // Every started RB leaves with no drop
    foreach (zero[p]) zero[p] = 0;
    check_port_counters(zero, zero, zero, zero, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 12);
    check_counter(ADDR_SECTIONS_SENT, "SECTIONS_SENT", 12);
    check_counter(ADDR_QUEUE_LATE, "QUEUE_LATE", 0);
    check_counter(ADDR_QUEUE_ORDER, "QUEUE_ORDER", 0);
    check_counter(ADDR_QUEUE_OVERFLOW, "QUEUE_OVERFLOW", 0);
    check_counter(ADDR_EGRESS_LATE, "EGRESS_LATE", 0);

    // Throughput figure
    read_counter(ADDR_RB_STARTED, started);
    reg_read64(ADDR_FIRST_START, first_start);
    reg_read64(ADDR_LAST_START, last_start);
    if (started < 2) begin
      fail("too few RBs started for the throughput figure");
    end else begin
      rb_cycles = int'((last_start - first_start + longint'(started) - 2) / (started - 1));
      $display("FIGURE rb_cycles %0d", rb_cycles);
      if (rb_cycles > RB_TIME) fail($sformatf("RBs start every %0d cycles, above the RB time of %0d", rb_cycles, RB_TIME));
      if ((last_start - first_start) < RB_TIME * (started - 1)) fail("RBs start more often than once an RB time");
    end
  endtask

  // New entry with plane-wave packets
  function automatic rb_entry plan_plane_rb(logic [63:0] timestamp, int rb, int symbol, bit srs,
                                            int beams[$], real amplitudes[$], real rotation);
    rb_entry entry;
    entry = new(entry_count, timestamp, rb, symbol, srs);
    entry_count++;
    for (int p = 0; p < PARTITIONS; p++) begin
      entry.packets[p] = packet_maker::plane_packet(p, timestamp, rb, symbol, srs, beams, amplitudes, rotation);
    end
    entries.push_back(entry);
    return entry;
  endfunction

  // Queue a port item with its own beats
  function automatic void send_beats(int p, rb_entry entry, beat_t beats[$], int last_beat, string label,
                                     int gate = 0);
    port_item item;
    item = new();
    item.beats = beats;
    foreach (beats[i]) item.lasts.push_back(i == last_beat);
    item.entry = entry.index;
    item.gate = gate;
    item.label = label;
    port_queue[p].push_back(item);
  endfunction

  // Queue a malformed packet of one beat, the header beat of an entry with tlast
  function automatic void send_short_packet(int p, rb_entry entry, int gate = 0);
    beat_t beats[$];
    beat_t short_beats[$];
    entry.packets[p].to_beats(beats);
    short_beats = beats[0:0];
    send_beats(p, entry, short_beats, 0, "tlast on beat 0", gate);
  endfunction

  // Mark the entries that a core reset may lose. An SRS occasion among them
  // either never starts or starts after the reset, when averages are empty, so
  // the model follows it from its section.
  function automatic void mark_core_reset_losses();
    int marked;
    marked = 0;
    foreach (entries[i]) begin
      bit touched;
      touched = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        if (entry_progress[p].exists(entries[i].index)) touched = 1;
      end
      if (touched) begin
        entries[i].fate = FATE_EITHER;
        entries[i].present_required = 4'h0;
        entries[i].label = "in flight at a core reset";
        marked++;
      end
    end
    note($sformatf("core reset: %0d entries in flight may be lost or partial", marked));
  endfunction

  // Register requests around a core reset, run beside the reset itself. This
  // is a process of its own rather than a fork, because the sign-off build
  // with Verilator splits a fork into functions that do not compile.
  bit request_during_reset;
  bit request_after_reset;
  bit request_served;

  initial begin
    logic [31:0] data;
    request_during_reset = 0;
    request_after_reset = 0;
    request_served = 0;
    forever begin
      wait (request_during_reset || request_after_reset);

      // Make a request wait through the reset
      if (request_during_reset) begin
        request_during_reset = 0;
        wait_core(30);
        reg_read(ADDR_ID, data);
        if (data !== 32'h4253_5201) fail($sformatf("ID read across a core reset gives 0x%08h", data));
        if (!rst_core_n) fail("register request served during a core reset");
        else note("register request held through the core reset was served after it");
      end

      // Request in the first cycle after the release
      if (request_after_reset) begin
        request_after_reset = 0;
        @(posedge rst_core_n);
        reg_read(ADDR_ID, data);
        if (data !== 32'h4253_5201) fail($sformatf("ID read after a core reset gives 0x%08h", data));
        else note("register request in the first cycle after the core reset was served");
      end
      request_served = 1;
    end
  end

  // Pulse the core reset in mid-traffic
  task automatic pulse_core_reset(bit request_during, bit request_after);
    @(posedge core_clk);
    #0.13;
    rst_core_n = 1'b0;
    note("core reset asserted");
    mark_core_reset_losses();
    model.clear_averages();
    model.scale = 0;
    model.average_weight = 0;
    sections_base = sections_received;

    request_during_reset = request_during;
    request_after_reset = request_after;
    request_served = 0;

    // Hold the reset and check the outputs fall
    wait_core(24);
    if (tx_tvalid) fail("tx_tvalid still high 24 cycles into a core reset");
    foreach (rx_tready[p]) begin
      if (rx_tready[p]) fail($sformatf("rx%0d_tready still high 24 core cycles into a core reset", p));
    end
    wait_core(76);
    #0.29;
    rst_core_n = 1'b1;
    note("core reset released");
    if (request_during || request_after) wait (request_served);
    reg_expect(ADDR_SCALE, 32'h0, "SCALE after a core reset");
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE after a core reset");
  endtask

  // Core reset in mid-traffic, twice
  task automatic run_reset_core();
    logic [63:0] base;
    int missing_unchecked[PARTITIONS];
    int errors_after[PARTITIONS];
    int zero[PARTITIONS];

    // Default registers, so that a core reset leaves the configuration alone.
    // Port 0 gives one malformed packet and one saturated antenna ahead of
    // entry 0, and again ahead of entry 19 once the second reset is over.
    base = air_time + RELEASE_LEAD;
    for (int i = 0; i < 20; i++) begin
      rb_entry entry;
      bit srs;
      srs = (i < 3) || (i >= 17 && i % 2 == 0);
      entry = plan_rb(base + RB_CYCLES * i, (3 * i) % 24, i % 14, srs, 0, 1, 8);
      if (i == 0 || i == 19) begin
        entry.packets[0].exponent[5] = 8;
        send_short_packet(0, entry, (i == 19) ? 1 : 0);
      end
      send_all(entry);
    end
    note("reset_core: 20 RBs queued on every port");

    // Count the error events before the first reset
    wait (sections_received >= 3);
    check_error_counts(0, 1, "before the first core reset");
    wait_core(300);
    pulse_core_reset(1'b1, 1'b0);

    // A core reset clears the counters and sends no event on its release
    check_error_counts(0, 0, "after the first core reset");
    wait (sections_received >= sections_base + 3);
    wait_core(700);
    pulse_core_reset(1'b0, 1'b1);
    check_error_counts(0, 0, "after the second core reset");
    gate_open[1] = 1;

    wait_all_resolved();
    foreach (zero[p]) begin
      zero[p] = 0;
      missing_unchecked[p] = -1;
    end
    errors_after = '{1, 0, 0, 0};
    check_port_counters(errors_after, errors_after, missing_unchecked, zero, zero);
    check_conservation(sections_received - sections_base);
  endtask

  // Check MALFORMED and SATURATED of one port
  task automatic check_error_counts(int p, int count, string when);
    check_counter(ADDR_MALFORMED + p, $sformatf("MALFORMED %0d %s", p, when), count);
    check_counter(ADDR_SATURATED + p, $sformatf("SATURATED %0d %s", p, when), count);
  endtask

  // Port reset in mid-RB, then a register port reset
  task automatic run_reset_port();
    logic [63:0] base;
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] up_limit;
    int started;
    int unchecked[PARTITIONS];
    int errors_after[PARTITIONS];
    int zero[PARTITIONS];

    // Port 2 gives one malformed packet and one saturated antenna ahead of
    // entry 0, so that both its event toggles stand at 1 through its reset
    configure(2, 1);
    base = air_time + RELEASE_LEAD;
    for (int i = 0; i < 14; i++) begin
      rb_entry entry;
      entry = plan_rb(base + RB_CYCLES * i, (5 * i + 2) % 24, i % 14, i % 2 == 0, 0, (i % 2 == 0) ? 4 : 1, 64);
      if (i == 0) begin
        entry.packets[2].exponent[11] = 12;
        send_short_packet(2, entry);
      end
      send_all(entry);
    end
    note("reset_port: 14 RBs queued on every port");

    // Reset port 2 halfway through the third RB
    wait_rb_started(3, 20000);
    wait_core(400);
    #0.37;
    rst_port_n[2] = 1'b0;
    #0.05;
    if (rx_tready[2] !== 1'b0) fail("rx2_tready did not fall at once on the port reset");
    note("port 2 reset asserted while entry 2 runs");
    foreach (entries[i]) begin
      if (entries[i].index >= 3 && entries[i].index <= 8) begin
        entries[i].present_required = 4'b1011;
        entries[i].label = "near a port 2 reset";
      end
    end
    repeat (10) @(posedge port_clk[2]);
    reg_read(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail("STATUS shows port 2 up during its reset");
    repeat (50) @(posedge port_clk[2]);
    #0.41;
    rst_port_n[2] = 1'b1;
    note("port 2 reset released");

    // Stop at once if the port stays down, since every later RB would wait on it
    up_limit = air_time + 64'(2 * RB_CYCLES);
    do reg_read(ADDR_STATUS, status); while (status[2] !== 1'b1 && air_time < up_limit);
    if (status[2] !== 1'b1) begin
      fail("port 2 is still down two RB times after its reset");
      finish_run();
    end
    note("port 2 is up again");
    check_error_counts(2, 1, "after the port 2 reset");

    // Reset the register port in the middle of a request
    wait (sections_received >= 8);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= ADDR_RB_STARTED;
    repeat (4) @(posedge cfg_clk);
    #1.3;
    rst_cfg_n = 1'b0;
    note("register port reset asserted with a request in progress");
    @(posedge cfg_clk);
    reg_req <= 1'b0;
    repeat (10) @(posedge cfg_clk);
    #1.1;
    rst_cfg_n = 1'b1;
    note("register port reset released");
    reg_read(ADDR_SCALE, data);
    if (data !== 32'd2) fail($sformatf("SCALE reads %0d after a register port reset", data));
    else note("request in the first cycle after the register port reset was served");
    reg_expect(ADDR_AVERAGE_WEIGHT, 32'd1, "AVERAGE_WEIGHT after a register port reset");

    wait_all_resolved();
    foreach (zero[p]) begin
      zero[p] = 0;
      unchecked[p] = (p == 2) ? -1 : 0;
      errors_after[p] = (p == 2) ? 1 : 0;
    end
    check_port_counters(errors_after, errors_after, unchecked, unchecked, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 14);
    check_conservation(sections_received);

    // Clear the counters and reset the register port while one RB passes,
    // with an odd and an even number of accesses between the two resets
    for (int round = 0; round < 2; round++) clear_across_cfg_reset(20 + round, round);
  endtask

  // Pulse the register port reset
  task automatic pulse_cfg_reset();
    @(posedge cfg_clk);
    #1.3;
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    #1.1;
    rst_cfg_n = 1'b1;
  endtask

  // Clear the counters as the last access before a register port reset. The
  // reset must not repeat the clear, so the RB sent during it stays counted.
  task automatic clear_across_cfg_reset(int rb, int reads);
    rb_entry entry;
    int received;

    pulse_cfg_reset();
    repeat (reads) reg_expect(ADDR_ID, 32'h4253_5201, "ID");
    reg_write(ADDR_COMMAND, 32'h1);
    @(posedge cfg_clk);
    #1.3;
    rst_cfg_n = 1'b0;
    note("register port reset asserted after a counter clear");

    // Send one RB while the register port is held in reset
    received = sections_received;
    entry = plan_rb(air_time + 3000, rb, 5, 1'b0, 0, 3, 256);
    send_all(entry);
    wait (sections_received > received);
    wait_core(40);
    @(posedge cfg_clk);
    #1.1;
    rst_cfg_n = 1'b1;
    note("register port reset released");

    // The clear holds only what came before the reset
    check_counter(ADDR_RB_STARTED, "RB_STARTED after a register port reset", 1);
    check_counter(ADDR_SECTIONS_SENT, "SECTIONS_SENT after a register port reset", 1);
  endtask

  // Full-scale beams and plane waves on every beam
  task automatic run_review_data();
    logic [63:0] base;
    real amplitudes[$];
    int beams[$];
    int values[BEAMS][2 * SUBCARRIERS];
    longint power;
    rb_entry entry;
    int zero[PARTITIONS];

    configure(4, 3);
    base = air_time + RELEASE_LEAD;

    // Four plane waves an RB, eight RBs, every beam strongest once in its RB
    for (int i = 0; i < 8; i++) begin
      beams.delete();
      amplitudes.delete();
      for (int rank = 0; rank < 4; rank++) begin
        beams.push_back(i + 8 * ((rank + i) % 4));
        amplitudes.push_back(1000.0 - 250.0 * real'(rank));
      end
      entry = plan_plane_rb(base + RB_CYCLES * i, i, i, 1'b1, beams, amplitudes, 0.05);
      entry.strongest = beams;
      entry.label = $sformatf("plane waves on beams %0d %0d %0d %0d", beams[0], beams[1], beams[2], beams[3]);
      send_all(entry);
    end

    // Beam 0 near full scale on every subcarrier, beam 5 weaker
    beams = '{0, 5};
    amplitudes = '{2048.0 * 1.41421356237, 1260.0 * 1.41421356237};
    entry = plan_plane_rb(base + RB_CYCLES * 8, 8, 8, 1'b1, beams, amplitudes, 0.0);
    entry.strongest = beams;
    entry.label = "full-scale beam 0";
    model.beam_values(entry.packets, 4'hF, values);
    power = 0;
    for (int i = 0; i < 2 * SUBCARRIERS; i++) power += longint'(values[0][i]) * longint'(values[0][i]);
    note($sformatf("full-scale beam 0: I0 %0d Q0 %0d, power %0d (32 bits hold %0d)", values[0][0], values[0][1],
                   power, 64'hFFFF_FFFF));
    if (power <= 64'hFFFF_FFFF) fail("the full-scale case does not exceed 32 bits");
    send_all(entry);

    // Reuse the list of RB 0 on a plain RB, then an RB of small samples
    entry = plan_rb(base + RB_CYCLES * 9, 0, 13, 1'b0, 0, 4, 256);
    entry.strongest = '{0, 8, 16, 24};
    entry.label = "list of RB 0 reused";
    send_all(entry);
    entry = plan_rb(base + RB_CYCLES * 10, 9, 2, 1'b1, 0, 0, 4);
    send_all(entry);
    note("review_data: 11 RBs queued on every port");

    wait_all_resolved();
    foreach (zero[p]) zero[p] = 0;
    check_port_counters(zero, zero, zero, zero, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 11);
    check_conservation(sections_received);
  endtask

  // Close timestamps, guard time and back-pressure
  task automatic run_review_timing();
    logic [63:0] air_start;
    logic [63:0] close_base;
    logic [63:0] stall_base;
    rb_entry entry;
    int zero[PARTITIONS];

    configure(2, 0);
    reg_write(ADDR_GUARD, 32'h50);
    reg_expect(ADDR_GUARD, 32'h50, "GUARD");
    air_start = air_time;

    // Late for the guard time
    entry = plan_rb(air_start + 600, 1, 0, 1'b0, 0, 3, 256);
    entry.fate = FATE_DROP;
    entry.label = "inside the guard time";
    send_all(entry);

    // At, below and above the 32-cycle spacing, and an equal timestamp
    close_base = air_start + RELEASE_LEAD + 5 * RB_CYCLES;
    entry = plan_rb(close_base, 2, 1, 1'b1, 0, 3, 256);
    send_all(entry);
    entry = plan_rb(close_base + 32, 3, 1, 1'b1, 0, 3, 256);
    entry.label = "32 after the last";
    send_all(entry);
    entry = plan_rb(close_base + 63, 4, 1, 1'b0, 0, 3, 256);
    entry.fate = FATE_DROP;
    entry.label = "31 after the last queued";
    send_all(entry);
    entry = plan_rb(close_base + 65, 5, 1, 1'b0, 0, 3, 256);
    entry.label = "33 after the last queued";
    send_all(entry);
    entry = plan_rb(close_base + 65, 6, 1, 1'b0, 0, 3, 256);
    entry.fate = FATE_DROP;
    entry.label = "equal timestamp";
    send_all(entry);

    // Back-pressure on an offered head section, which delays the next past its window
    stall_base = air_start + RELEASE_LEAD + 8 * RB_CYCLES;
    entry = plan_rb(stall_base, 7, 2, 1'b1, 0, 3, 256);
    entry.label = "offered into back-pressure";
    send_all(entry);
    entry = plan_rb(stall_base + 40, 8, 2, 1'b0, 0, 3, 256);
    entry.fate = FATE_DROP;
    entry.label = "behind a stalled section";
    send_all(entry);
    entry = plan_rb(stall_base + 400, 9, 2, 1'b0, 0, 3, 256);
    send_all(entry);

    // Random ready
    for (int i = 0; i < 3; i++) begin
      entry = plan_rb(air_start + RELEASE_LEAD + (9 + i) * RB_CYCLES, 10 + i, 3, i != 1, 0, 3, 256);
      entry.label = "random tx_tready";
      send_all(entry);
    end
    note("review_timing: 12 RBs queued on every port");

    // Hold tx_tready low around the stalled section
    wait_air(stall_base - 10);
    tx_hold_low = 1'b1;
    note("tx_tready held low");
    wait_air(stall_base + 100);
    tx_hold_low = 1'b0;
    note("tx_tready released");
    wait_air(stall_base + 600);
    tx_ready_percent = 60;

    wait_all_resolved();
    tx_ready_percent = 100;
    foreach (zero[p]) zero[p] = 0;
    check_port_counters(zero, zero, zero, zero, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 12);
    check_counter(ADDR_QUEUE_LATE, "QUEUE_LATE", 3);
    check_counter(ADDR_EGRESS_LATE, "EGRESS_LATE", 1);
    check_counter(ADDR_QUEUE_ORDER, "QUEUE_ORDER", 0);
    check_counter(ADDR_QUEUE_OVERFLOW, "QUEUE_OVERFLOW", 0);
    check_conservation(sections_received);
  endtask

  // Malformed packets, time-out, stale and ahead banks, ENABLE, clears
  task automatic run_review_align();
    logic [63:0] base;
    logic [63:0] previous_start;
    logic [63:0] timeout_start;
    logic [63:0] first_start;
    logic [63:0] last_start;
    beat_t beats[$];
    beat_t bad_beats[$];
    rb_entry entry;
    rb_entry ahead;
    bsr_packet packet;
    int beams[$];
    real amplitudes[$];
    int malformed[PARTITIONS];
    int saturated[PARTITIONS];
    int missing[PARTITIONS];
    int stale[PARTITIONS];
    int ahead_count[PARTITIONS];
    int zero[PARTITIONS];

    configure(3, 1);
    reg_write(ADDR_TIMEOUT, 32'h700);
    reg_expect(ADDR_TIMEOUT, 32'h700, "TIMEOUT");
    base = air_time + RELEASE_LEAD;

    // Entry 0 whole
    entry = plan_rb(base, 4, 0, 1'b1, 0, 4, 256);
    send_all(entry);

    // Entry 1: port 3 ends its packet early
    entry = plan_rb(base + RB_CYCLES, 5, 1, 1'b1, 0, 4, 256);
    entry.present_required = 4'b0111;
    entry.present_allowed = 4'b0111;
    entry.label = "port 3 malformed";
    for (int p = 0; p < 3; p++) send_packet(p, entry);
    entry.packets[3].to_beats(beats);
    bad_beats = beats[0:29];
    send_beats(3, entry, bad_beats, 29, "tlast on beat 29");

    // Entry 2 whole, with a packet of one beat just ahead of it on port 2
    entry = plan_rb(base + 2 * RB_CYCLES, 6, 2, 1'b1, 0, 4, 256);
    entry.label = "after the malformed packet";
    entry.packets[2].to_beats(beats);
    bad_beats = beats[0:0];
    send_beats(2, entry, bad_beats, 0, "tlast on beat 0");
    send_all(entry);

    // Entry 3: port 0 runs past beat 57
    entry = plan_rb(base + 3 * RB_CYCLES, 7, 12, 1'b0, 0, 4, 256);
    entry.present_required = 4'b1110;
    entry.present_allowed = 4'b1110;
    entry.label = "port 0 malformed";
    for (int p = 1; p < 4; p++) send_packet(p, entry);
    entry.packets[0].to_beats(beats);
    beats.push_back(64'hDEAD_0000_BEEF_0001);
    beats.push_back(64'hDEAD_0000_BEEF_0002);
    send_beats(0, entry, beats, 59, "no tlast on beat 57");

    // Entry 4: port 1 gives RB index 25
    entry = plan_rb(base + 4 * RB_CYCLES, 8, 4, 1'b0, 0, 4, 256);
    entry.present_required = 4'b1101;
    entry.present_allowed = 4'b1101;
    entry.label = "port 1 malformed";
    for (int p = 0; p < 4; p++) if (p != 1) send_packet(p, entry);
    packet = packet_maker::random_packet(entry.timestamp, 25, 4, 1'b0, 0, 4, 256);
    packet.to_beats(beats);
    send_beats(1, entry, beats, 57, "RB index 25");

    // Entry 5: port 2 gives symbol 14, port 1 has exponents above 7
    entry = plan_rb(base + 5 * RB_CYCLES, 9, 5, 1'b0, 0, 4, 256);
    entry.present_required = 4'b1011;
    entry.present_allowed = 4'b1011;
    entry.label = "port 2 malformed, port 1 saturated";
    entry.packets[1].exponent[3] = 9;
    entry.packets[1].exponent[7] = 15;
    entry.packets[1].mantissa[7][0] = 0;
    entry.packets[1].mantissa[7][5] = -1;

    // Put mantissas of 0, 1 and -1 in every lane of a saturated antenna
    for (int i = 0; i < 12; i++) entry.packets[1].mantissa[3][i] = i / 4 - 1;
    for (int i = 12; i < 16; i++) entry.packets[1].mantissa[7][i] = 0;
    for (int p = 0; p < 4; p++) if (p != 2) send_packet(p, entry);
    packet = packet_maker::random_packet(entry.timestamp, 9, 14, 1'b0, 0, 4, 256);
    packet.to_beats(beats);
    send_beats(2, entry, beats, 57, "symbol 14");

    // Entries 6 and 7 whole, with banks far ahead on ports 1 and 2 between them
    entry = plan_rb(base + 6 * RB_CYCLES, 10, 6, 1'b1, 0, 4, 256);
    send_all(entry);
    ahead = new(-1, air_time + (64'd1 << 50), 0, 0, 1'b0);
    packet = packet_maker::random_packet(ahead.timestamp, 0, 0, 1'b0, 0, 4, 256);
    packet.to_beats(beats);
    send_beats(1, ahead, beats, 57, "2^50 ahead");
    packet = packet_maker::random_packet(air_time + 64'h0018_0000, 1, 0, 1'b0, 0, 4, 256);
    packet.to_beats(beats);
    send_beats(2, ahead, beats, 57, "1.5 HORIZON ahead");
    entry = plan_rb(base + 7 * RB_CYCLES, 11, 7, 1'b1, 0, 4, 256);
    entry.label = "after a bank far ahead";
    send_all(entry);

    // Entry 8: port 3 comes after the time-out with a strong beam 20
    entry = plan_rb(base + 8 * RB_CYCLES + 512, 12, 8, 1'b1, 0, 2, 64);
    entry.present_required = 4'b0111;
    entry.present_allowed = 4'b0111;
    entry.label = "port 3 after the time-out";
    beams = '{20};
    amplitudes = '{3000.0};
    entry.packets[3] = packet_maker::plane_packet(3, entry.timestamp, 12, 8, 1'b1, beams, amplitudes, 0.0);
    for (int p = 0; p < 3; p++) send_packet(p, entry);
    send_packet(3, entry, 1);

    // Entry 9 reuses the list of entry 8
    entry = plan_rb(base + 9 * RB_CYCLES + 512, 12, 9, 1'b0, 0, 4, 256);
    entry.label = "list after the stale bank";
    send_all(entry);

    // Entries 10 and 11 without partition 0, whose packet for entry 10 comes
    // while it is disabled, then 12 and 13 whole once it is enabled again.
    // The first two take symbols 12 and 13, so that a symbol bit stuck at 1 in
    // the tag of another partition shows.
    for (int i = 10; i < 14; i++) begin
      entry = plan_rb(base + i * RB_CYCLES + 512, 13 + i - 10, (i < 12) ? i + 2 : i, i % 2 == 0, 0, 4, 256);
      if (i < 12) begin
        entry.present_required = 4'b1110;
        entry.present_allowed = 4'b1110;
        entry.label = "partition 0 disabled";
        for (int p = 1; p < 4; p++) send_packet(p, entry);
        if (i == 10) send_packet(0, entry, 3);
      end else begin
        for (int p = 1; p < 4; p++) send_packet(p, entry);
        send_packet(0, entry, (i == 12) ? 4 : 0);
      end
    end
    note("review_align: 14 RBs queued");

    // Measure the time-out start
    wait_rb_started(8, 30000);
    reg_read64(ADDR_LAST_START, previous_start);
    wait_rb_started(9, 30000);
    reg_read64(ADDR_LAST_START, timeout_start);
    note($sformatf("time-out start %0d cycles after the previous start", timeout_start - previous_start));
    if (timeout_start - previous_start < 64'h700 || timeout_start - previous_start > 64'h700 + 450) begin
      fail("the time-out start does not follow TIMEOUT");
    end
    gate_open[1] = 1;

    // Take partition 0 out for two RBs
    wait_rb_started(10, 30000);
    reg_write(ADDR_ENABLE, 32'hE);
    reg_expect(ADDR_ENABLE, 32'hE, "ENABLE");
    note("partition 0 disabled");
    gate_open[3] = 1;
    wait_rb_started(12, 30000);
    reg_write(ADDR_ENABLE, 32'hF);
    note("partition 0 enabled");
    gate_open[4] = 1;

    wait_all_resolved();
    foreach (zero[p]) zero[p] = 0;
    malformed = '{1, 1, 2, 1};
    saturated = '{0, 2, 0, 0};
    missing = '{1, 1, 1, 2};
    stale = '{0, 0, 0, 1};
    ahead_count = '{0, 1, 1, 0};
    check_port_counters(malformed, saturated, missing, stale, ahead_count);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 14);
    check_conservation(sections_received);

    // Clear the counters
    reg_write(ADDR_COMMAND, 32'h1);
    check_port_counters(zero, zero, zero, zero, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED after a clear", 0);
    check_counter(ADDR_SECTIONS_SENT, "SECTIONS_SENT after a clear", 0);
    reg_read64(ADDR_FIRST_START, first_start);
    reg_read64(ADDR_LAST_START, last_start);
    if (first_start != 0 || last_start != 0) fail("FIRST_START or LAST_START survives a counter clear");
    sections_base = sections_received;

    // Clear the averages and lists, then reuse two RB indices
    reg_write(ADDR_COMMAND, 32'h2);
    model.clear_averages();
    note("averages cleared");
    base = air_time + RELEASE_LEAD;
    entry = plan_rb(base, 4, 10, 1'b0, 0, 4, 256);
    entry.label = "list cleared";
    send_all(entry);
    entry = plan_rb(base + RB_CYCLES, 12, 11, 1'b1, 0, 4, 256);
    entry.label = "average cleared";
    send_all(entry);
    wait_all_resolved();
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 2);
    check_conservation(sections_received - sections_base);
    reg_read64(ADDR_FIRST_START, first_start);
    reg_read64(ADDR_LAST_START, last_start);
    if (first_start == 0 || last_start - first_start < RB_TIME || last_start - first_start > RB_CYCLES + 1000) begin
      fail($sformatf("FIRST_START 0x%0h and LAST_START 0x%0h do not frame two starts", first_start, last_start));
    end
  endtask

  // Fill the section queue past its 34 sections, then wrap it
  task automatic run_review_queue();
    logic [63:0] base;
    rb_entry entry;
    int zero[PARTITIONS];

    configure(1, 4);
    base = air_time + RELEASE_LEAD + 36 * RB_CYCLES;
    for (int i = 0; i < 36; i++) begin
      entry = plan_rb(base + 40 * i, i % 24, i % 14, i < 24, 0, 2, 128);
      if (i >= 34) begin
        entry.fate = FATE_DROP;
        entry.srs = 1'b0;
        foreach (entry.packets[p]) entry.packets[p].srs = 1'b0;
        entry.label = "queue full";
      end
      send_all(entry);
    end

    // Four more after the queue has drained, written past its end
    for (int i = 0; i < 4; i++) begin
      entry = plan_rb(base + 40 * 36 + RELEASE_LEAD + RB_CYCLES * i, 20 + i, 5, 1'b1, 0, 2, 128);
      entry.label = "after the drain";
      for (int p = 0; p < PARTITIONS; p++) send_packet(p, entry, 2);
    end
    note("review_queue: 40 RBs queued on every port");

    // Release the last four once the queue is empty
    wait (sections_received >= 34);
    note("queue drained");
    gate_open[2] = 1;
    reg_write(ADDR_HORIZON, 32'h0004_0000);
    reg_expect(ADDR_HORIZON, 32'h0004_0000, "HORIZON");

    wait_all_resolved();
    foreach (zero[p]) zero[p] = 0;
    check_port_counters(zero, zero, zero, zero, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 40);
    check_counter(ADDR_QUEUE_OVERFLOW, "QUEUE_OVERFLOW", 2);
    check_counter(ADDR_QUEUE_LATE, "QUEUE_LATE", 0);
    check_conservation(sections_received);
  endtask

  // Irregular traffic on every port and on the egress
  task automatic run_mixed();
    logic [63:0] base;
    rb_entry entry;
    int zero[PARTITIONS];

    configure(7, 15);
    port_gap_percent = 30;
    tx_ready_percent = 50;
    base = air_time + RELEASE_LEAD;
    for (int i = 0; i < 10; i++) begin
      entry = plan_rb(base + RB_CYCLES * i, 23 - (i % 3), 13 - i, 1'b1, 0, 7, 256);
      send_all(entry);
    end
    note("mixed: 10 RBs queued with gaps on every port and random tx_tready");

    wait_all_resolved();
    foreach (zero[p]) zero[p] = 0;
    check_port_counters(zero, zero, zero, zero, zero);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 10);
    check_conservation(sections_received);
    check_counter(ADDR_EGRESS_LATE, "EGRESS_LATE", 0);

    // Hold back the updates of four fresh RB indices with a burst of
    // AVERAGE_RESET writes, which must neither lose nor change their sections
    configure(2, 2);
    port_gap_percent = 0;
    tx_ready_percent = 100;
    base = air_time + RELEASE_LEAD;
    for (int i = 0; i < 4; i++) begin
      entry = plan_rb(base + RB_CYCLES * i, i + 1, 3, 1'b1, 0, 4, 256);
      send_all(entry);
    end
    wait_rb_started(11, 30000);
    wait_core(1000);
    note("mixed: 60 AVERAGE_RESET writes during the updates of 4 SRS RBs");
    repeat (60) reg_write(ADDR_COMMAND, 32'h2);
    wait_all_resolved();
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 14);
    check_conservation(sections_received);
  endtask

  // Reset horizon and test-mode timing
  localparam logic [31:0] HORIZON_RESET = 32'h0010_0000;
  localparam real TEST_PERIOD = 10.0;
  localparam int TEST_LIMIT = 200;

  // Cycles that the reset synchronizers add in functional mode and test mode
  // bypasses: two flops, and for the core logic 16 more of its delay line
  localparam int PORT_SYNC_CYCLES = 2;
  localparam int CORE_SYNC_CYCLES = 18;
  localparam int CFG_SYNC_CYCLES = 2;

  // Poll a counter until it reaches a value
  task automatic wait_counter(input int address, input string name, input int value, input int timeout_cycles);
    int count;
    longint limit;
    limit = longint'(air_time) + timeout_cycles;
    do begin
      read_counter(address, count);
      if (longint'(air_time) > limit) begin
        fail($sformatf("%s stays at %0d, waiting for %0d", name, count, value));
        return;
      end
    end while (count < value);
  endtask

  // Queue a well-formed packet of random samples outside the scoreboard
  function automatic void send_ahead_packet(int p, logic [63:0] timestamp, int rb, string label);
    rb_entry outside;
    bsr_packet packet;
    beat_t beats[$];
    outside = new(-1, timestamp, rb, 0, 1'b0);
    packet = packet_maker::random_packet(timestamp, rb, 0, 1'b0, 0, 4, 256);
    packet.to_beats(beats);
    send_beats(p, outside, beats, PACKET_BEATS - 1, label);
  endfunction

  // Wait until a port has taken every beat queued on it
  function automatic bit port_sending(int p);
    case (p)
      0: return g_port[0].current != null;
      1: return g_port[1].current != null;
      2: return g_port[2].current != null;
      default: return g_port[3].current != null;
    endcase
  endfunction

  task automatic wait_port_idle(int p, int timeout_cycles);
    int cycles;
    cycles = 0;
    while ((port_queue[p].size() > 0 || port_sending(p)) && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= timeout_cycles) fail($sformatf("port %0d still sending %0d cycles later", p, timeout_cycles));
  endtask

  // Ahead banks on every port, each counted in its own AHEAD_DROPPED
  task automatic run_ahead_drops();
    logic [63:0] base;
    logic [63:0] lead;
    rb_entry entry;
    int ahead_count[PARTITIONS];
    int stale[PARTITIONS];
    int zero[PARTITIONS];
    int out_count;

    configure(2, 1);
    base = air_time + RELEASE_LEAD;

    // Entry 0 whole, then N + 1 banks far ahead on port N, then entry 1 whole.
    // The near lead is HORIZON plus 16,385 cycles, so that the bank is still
    // beyond the horizon when the aligner sees it.
    entry = plan_rb(base, 3, 0, 1'b1, 0, 4, 256);
    send_all(entry);
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int bank = 0; bank <= p; bank++) begin
        lead = bank[0] ? 64'(HORIZON_RESET) + 64'h4001 : 64'd1 << 50;
        send_ahead_packet(p, air_time + lead, 8 + bank, $sformatf("bank %0d, %0d cycles ahead", bank, lead));
      end
    end
    entry = plan_rb(base + RB_CYCLES, 4, 1, 1'b1, 0, 4, 256);
    entry.label = "after the banks far ahead";
    send_all(entry);
    note("ahead_drops: 2 RBs with 10 banks far ahead between them");

    // Send entry 1 again on port 3 under a short horizon, so that its bank is
    // both stale and ahead, which counts as stale alone
    wait_rb_started(2, 30000);
    reg_write(ADDR_HORIZON, 32'd2000);
    reg_expect(ADDR_HORIZON, 32'd2000, "HORIZON");
    send_packet(3, entry);
    note("ahead_drops: entry 1 sent again on port 3 with HORIZON at 2000");
    wait_counter(ADDR_STALE_DROPPED + 3, "STALE_DROPPED 3", 1, 20000);
    reg_write(ADDR_HORIZON, HORIZON_RESET);
    reg_expect(ADDR_HORIZON, HORIZON_RESET, "HORIZON");

    wait_all_resolved();
    foreach (zero[p]) zero[p] = 0;
    ahead_count = '{1, 2, 3, 4};
    stale = '{0, 0, 0, 1};
    check_port_counters(zero, zero, zero, stale, ahead_count);
    check_counter(ADDR_RB_STARTED, "RB_STARTED", 2);
    check_conservation(sections_received);

    // Clear the counters, then give port 0 three banks far ahead while
    // partition 0 is out of the alignment. They must be returned, or the
    // port would stop after its two banks. None may count, because a bank
    // of a partition not taking part is returned ahead of the ahead rule.
    reg_write(ADDR_COMMAND, 32'h1);
    check_port_counters(zero, zero, zero, zero, zero);
    reg_write(ADDR_ENABLE, 32'hE);
    reg_expect(ADDR_ENABLE, 32'hE, "ENABLE");
    for (int bank = 0; bank < 3; bank++) begin
      send_ahead_packet(0, air_time + (64'd1 << 50), 20 + bank, "far ahead, partition 0 out");
    end
    wait_port_idle(0, 5000);
    wait_core(500);
    read_counter(ADDR_AHEAD_DROPPED, out_count);
    if (out_count != 0) begin
      fail($sformatf("AHEAD_DROPPED 0 is %0d after three banks with partition 0 out, expected 0", out_count));
    end else begin
      note($sformatf("AHEAD_DROPPED 0 = %0d after three banks with partition 0 out", out_count));
    end

    // One more bank far ahead on port 0 once it takes part again
    reg_write(ADDR_ENABLE, 32'hF);
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE");
    send_ahead_packet(0, air_time + (64'd1 << 50), 23, "far ahead, partition 0 back");
    wait_port_idle(0, 5000);
    wait_counter(ADDR_AHEAD_DROPPED, "AHEAD_DROPPED 0", out_count + 1, 20000);
    wait_core(500);
    ahead_count = '{out_count + 1, 0, 0, 0};
    check_port_counters(zero, zero, zero, zero, ahead_count);
    check_counter(ADDR_RB_STARTED, "RB_STARTED after the clear", 0);

    // Send entry 1 again three times on port 1 while partition 1 is out of
    // the alignment. Each bank is stale, and must be returned uncounted, or
    // the port would stop after its two banks.
    reg_write(ADDR_ENABLE, 32'hD);
    reg_expect(ADDR_ENABLE, 32'hD, "ENABLE");
    for (int bank = 0; bank < 3; bank++) send_packet(1, entry);
    note("ahead_drops: entry 1 sent again three times on port 1 with partition 1 out");
    wait_port_idle(1, 5000);
    wait_core(500);
    check_counter(ADDR_STALE_DROPPED + 1, "STALE_DROPPED 1 after three stale banks with partition 1 out", 0);

    // Take partition 1 back and check that nothing else counted
    reg_write(ADDR_ENABLE, 32'hF);
    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE");
    wait_core(500);
    check_port_counters(zero, zero, zero, zero, ahead_count);
    check_counter(ADDR_RB_STARTED, "RB_STARTED after the stale banks", 0);
  endtask

  // Test-mode runs: every clock pin is driven from one 10 ns waveform, so
  // that the releases in functional mode and in test mode see the same edges.
  // In test mode cfg_clk and the port clocks are held at the idle level.
  bit clocks_tied;
  bit clocks_idle;
  logic idle_level;
  logic tied_clock;
  int port_release_cycles[2][PARTITIONS];
  int core_release_cycles[2];
  int cfg_release_cycles[2];

  initial begin
    clocks_tied = 0;
    clocks_idle = 0;
    idle_level = 1'b0;
    tied_clock = 1'b0;
    wait (clocks_tied);
    forever #(TEST_PERIOD / 2.0) tied_clock = ~tied_clock;
  end

  // Force constants at every change, because Verilator does not follow a
  // forced expression on an element of an unpacked array
  always @(tied_clock or clocks_idle) begin
    if (clocks_tied) begin
      if (tied_clock) force core_clk = 1'b1;
      else force core_clk = 1'b0;
      if (clocks_idle ? idle_level : tied_clock) force cfg_clk = 1'b1;
      else force cfg_clk = 1'b0;
    end
  end

  for (genvar n = 0; n < PARTITIONS; n++) begin : g_tied_port_clock
    always @(tied_clock or clocks_idle) begin
      if (clocks_tied) begin
        if (clocks_idle ? idle_level : tied_clock) force port_clk[n] = 1'b1;
        else force port_clk[n] = 1'b0;
      end
    end
  end

  // Step to 3 ns after a rising edge, away from both edges
  task automatic tied_release_point();
    @(posedge tied_clock);
    #3.0;
  endtask

  function automatic bit ports_ready(logic [PARTITIONS-1:0] mask);
    for (int p = 0; p < PARTITIONS; p++) begin
      if (mask[p] && rx_tready[p] !== 1'b1) return 0;
    end
    return 1;
  endfunction

  // Count rising edges until every port of the mask is ready
  task automatic count_ready(input logic [PARTITIONS-1:0] mask, output int cycles);
    cycles = 0;
    while (!ports_ready(mask) && cycles < TEST_LIMIT) begin
      @(posedge tied_clock);
      #1.0;
      cycles++;
    end
  endtask

  // Measure every reset release in one mode
  task automatic measure_releases(bit mode);
    int cycles;
    string mode_name;

    mode_name = mode ? "test mode" : "functional mode";
    hold_resets();
    #30.0;
    test_mode = mode;
    clocks_idle = mode;
    repeat (30) @(posedge tied_clock);

    // Release every domain together
    tied_release_point();
    rst_cfg_n = 1'b1;
    foreach (rst_port_n[p]) rst_port_n[p] = 1'b1;
    rst_core_n = 1'b1;
    count_ready('1, cycles);
    if (cycles >= TEST_LIMIT) begin
      fail($sformatf("ports not ready %0d cycles after the resets in %s", TEST_LIMIT, mode_name));
    end else begin
      note($sformatf("%s: every port ready %0d cycles after the resets", mode_name, cycles));
    end
    repeat (40) @(posedge tied_clock);

    // Pulse each port reset alone
    for (int p = 0; p < PARTITIONS; p++) begin
      tied_release_point();
      rst_port_n[p] = 1'b0;
      #0.1;
      if (rx_tready[p] !== 1'b0) fail($sformatf("rx%0d_tready did not fall at once on its reset in %s", p, mode_name));
      repeat (20) @(posedge tied_clock);
      tied_release_point();
      rst_port_n[p] = 1'b1;
      count_ready(PARTITIONS'(1) << p, port_release_cycles[mode][p]);
      repeat (20) @(posedge tied_clock);
    end

    // Pulse the core reset
    tied_release_point();
    rst_core_n = 1'b0;
    repeat (30) @(posedge tied_clock);
    tied_release_point();
    rst_core_n = 1'b1;
    count_ready('1, core_release_cycles[mode]);
    repeat (40) @(posedge tied_clock);

    // Pulse the register port reset and read ID from its first cycle
    tied_release_point();
    rst_cfg_n = 1'b0;
    repeat (20) @(posedge tied_clock);
    tied_release_point();
    rst_cfg_n = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_ID;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < TEST_LIMIT) begin
      @(posedge tied_clock);
      #1.0;
      cycles++;
    end
    cfg_release_cycles[mode] = cycles;
    if (reg_ack === 1'b1 && reg_rdata !== 32'h4253_5201) fail($sformatf("ID reads 0x%08h in %s", reg_rdata, mode_name));
    reg_req = 1'b0;
    repeat (2) @(posedge tied_clock);
    #1.0;
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack still high 2 cycles after the request fell in %s", mode_name));
    repeat (20) @(posedge tied_clock);
  endtask

  // Compare a release in both modes
  function automatic void compare_release(string what, int functional, int test, int expected);
    string verdict;
    verdict = "as expected";
    if (functional >= TEST_LIMIT || test >= TEST_LIMIT) begin
      fail($sformatf("%s: no release within %0d cycles", what, TEST_LIMIT));
      verdict = "FAIL";
    end else if (functional - test != expected) begin
      fail($sformatf("%s: test mode is %0d cycles ahead, expected %0d", what, functional - test, expected));
      verdict = "FAIL";
    end
    note($sformatf("%s after %0d cycles in functional mode and %0d in test mode: %s", what, functional, test,
                   verdict));
  endfunction

  // Reset releases in test mode against functional mode, then stop
  task automatic run_test_mode(logic level);
    idle_level = level;
    note($sformatf("test mode: cfg_clk and the port clocks held %0s", level ? "high" : "low"));
    hold_resets();
    clocks_tied = 1;
    measure_releases(1'b0);
    measure_releases(1'b1);

    // Test mode must take out exactly the cycles of the bypassed synchronizers
    for (int p = 0; p < PARTITIONS; p++) begin
      compare_release($sformatf("rx%0d_tready after its port reset", p), port_release_cycles[0][p],
                      port_release_cycles[1][p], PORT_SYNC_CYCLES);
    end
    compare_release("every rx_tready after the core reset", core_release_cycles[0], core_release_cycles[1],
                    CORE_SYNC_CYCLES);
    compare_release("reg_ack after the register port reset", cfg_release_cycles[0], cfg_release_cycles[1],
                    CFG_SYNC_CYCLES);
    finish_run();
  endtask

  // Codebook write held across a core reset. The high half is written from
  // a process of its own, so that the reset can be pulsed while it waits.
  bit codebook_write_go;
  bit codebook_write_done;
  int codebook_write_address;
  logic [31:0] codebook_write_data;
  logic [63:0] codebook_write_start;
  logic [63:0] codebook_write_end;

  initial begin
    codebook_write_go = 0;
    codebook_write_done = 0;
    forever begin
      wait (codebook_write_go);
      codebook_write_go = 0;
      codebook_write_start = air_time;
      reg_write(codebook_write_address, codebook_write_data);
      codebook_write_end = air_time;
      codebook_write_done = 1;
    end
  end

  // Fail when the old word would give the same section as the new one
  function automatic void check_word_matters(rb_entry entry, int p, int word, logic [63:0] old_word);
    bsr_section with_new;
    bsr_section with_old;
    beat_t new_beats[$];
    beat_t old_beats[$];
    logic [63:0] new_word;
    int differing;
    new_word = model.codebook[p][word];
    with_new = model.build_section(entry.timestamp, entry.rb, entry.symbol, entry.srs, entry.packets, 4'h0);
    model.codebook[p][word] = old_word;
    with_old = model.build_section(entry.timestamp, entry.rb, entry.symbol, entry.srs, entry.packets, 4'h0);
    model.codebook[p][word] = new_word;
    with_new.to_beats(new_beats);
    with_old.to_beats(old_beats);
    differing = 0;
    foreach (new_beats[i]) begin
      if (new_beats[i] !== old_beats[i]) differing++;
    end
    if (differing == 0) fail($sformatf("%s: the old word gives the same section", entry.name()));
    else note($sformatf("%s: the old word would change %0d of its beats", entry.name(), differing));
  endfunction

  // Wait for the next section, at most until its timestamp has passed
  task automatic wait_section(rb_entry entry);
    int received;
    received = sections_received;
    while (sections_received == received && air_time < entry.timestamp + 64'd2000) @(posedge core_clk);
    if (sections_received == received) fail($sformatf("%s: no section", entry.name()));
  endtask

  // Write one codebook word while an RB runs, and reset the core while the
  // write may still wait for the RB's end
  task automatic codebook_reset_case(int index, int p, int word, logic [63:0] new_word, int write_offset,
                                    int reset_offset);
    rb_entry entry;
    int started;
    int address;
    logic [63:0] old_word;
    longint waited;
    bit done_before;

    old_word = model.codebook[p][word];
    address = ADDR_CODEBOOK + 256 * p + 2 * word;
    note($sformatf("codebook_reset case %0d: word %0d of partition %0d (0x%03h), write %0d cycles after the RB start is seen, core reset %0d cycles after the high half",
                   index, word, p, address, write_offset, reset_offset));

    // Start one RB and write the word while it runs
    read_counter(ADDR_RB_STARTED, started);
    entry = plan_rb(air_time + 3000, (7 * index + 1) % 24, index % 14, 1'b0, 0, 4, 256);
    entry.label = "running at the codebook write";
    send_all(entry);
    wait_rb_started(started + 1, 20000);
    wait_core(write_offset);
    reg_write(address, new_word[31:0]);
    codebook_write_address = address + 1;
    codebook_write_data = new_word[63:32];
    codebook_write_done = 0;
    codebook_write_go = 1;
    @(posedge core_clk);
    wait_core(reset_offset);

    // Pulse the core reset while the RB runs
    @(posedge core_clk);
    #0.13;
    rst_core_n = 1'b0;
    done_before = codebook_write_done;
    if (done_before) begin
      note($sformatf("core reset asserted, the high half acknowledged %0d cycles after its request",
                     codebook_write_end - codebook_write_start));
    end else begin
      note("core reset asserted with the high half unacknowledged");
    end
    mark_core_reset_losses();
    model.clear_averages();
    model.scale = 0;
    model.average_weight = 0;
    sections_base = sections_received;
    wait_core(30);
    #0.29;
    rst_core_n = 1'b1;
    note("core reset released");

    // Wait for the high half's acknowledge, after which the word counts as written
    waited = 0;
    while (!codebook_write_done && waited < 3 * RB_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (!codebook_write_done) begin
      fail($sformatf("high half of codebook word 0x%03h unacknowledged %0d cycles after the core reset",
                     address, waited));
      finish_run();
    end
    if (!done_before) begin
      note($sformatf("high half acknowledged %0d cycles after its request", codebook_write_end - codebook_write_start));
    end
    model.codebook[p][word] = new_word;
    configure(2, 1);

    // Check that the next RB uses the new word
    entry = plan_rb(air_time + 3000, (7 * index + 4) % 24, (index + 5) % 14, 1'b0, 0, 4, 256);
    entry.label = $sformatf("after a core reset, word %0d of partition %0d rewritten", word, p);
    check_word_matters(entry, p, word, old_word);
    send_all(entry);
    wait_section(entry);
  endtask

  // Codebook writes acknowledged or waiting at a core reset, four cases.
  // Every case draws its word and offsets ahead of the first, so that the
  // seed alone sets them.
  localparam int CODEBOOK_CASES = 4;
  int codebook_cases = CODEBOOK_CASES;

  task automatic run_codebook_reset();
    rb_entry entry;
    int partition[CODEBOOK_CASES];
    int word[CODEBOOK_CASES];
    logic [63:0] data[CODEBOOK_CASES];
    int write_offset[CODEBOOK_CASES];
    int reset_offset[CODEBOOK_CASES];

    // Draw the cases: word 3 of partition 1 first, then a reset close behind
    // the write, one late in the RB and one anywhere in the RB. The two
    // offsets of a case add up to 1,000 cycles at most, so that the reset
    // comes before the RB's end.
    for (int c = 0; c < CODEBOOK_CASES; c++) begin
      partition[c] = $urandom_range(PARTITIONS - 1);
      word[c] = $urandom_range(ANTENNAS - 1);
      data[c] = {$urandom, $urandom};
      write_offset[c] = $urandom_range(100, 600);
    end
    partition[0] = 1;
    word[0] = 3;
    reset_offset[0] = $urandom_range(0, (write_offset[0] > 300) ? 1000 - write_offset[0] : 700);
    reset_offset[1] = $urandom_range(0, 40);
    write_offset[2] = $urandom_range(100, 300);
    reset_offset[2] = $urandom_range(300, 700);
    reset_offset[3] = $urandom_range(40, (write_offset[3] > 300) ? 1000 - write_offset[3] : 700);

    for (int c = 0; c < codebook_cases; c++) begin
      if (data[c] == model.codebook[partition[c]][word[c]]) data[c] = ~data[c];
      codebook_reset_case(c, partition[c], word[c], data[c], write_offset[c], reset_offset[c]);
    end

    // Check that a later RB keeps every word written
    entry = plan_rb(air_time + 3000, 22, 9, 1'b0, 0, 4, 256);
    entry.label = "last RB";
    send_all(entry);
    wait_all_resolved();
    check_conservation(sections_received - sections_base);
  endtask

  // Register access in the first cycle after a register port reset that
  // abandoned a high-half codebook write still waiting for the end of an RB.
  // The requests around the reset are driven here, not through the register
  // master, because the abandoned one is never acknowledged.
  localparam real CFG_PERIOD = 5.0;
  localparam int CFG_RESET_CYCLES = 21;

  // Raise a request at the next cfg_clk edge
  task automatic raise_request(input bit write, input int address, input logic [31:0] data);
    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address[11:0];
    reg_wdata <= data;
  endtask

  // Wait for the acknowledge of a raised request, then drop the request
  task automatic finish_request(input int limit, output bit acknowledged, output logic [31:0] read_data,
                                output int cycles);
    int fall_cycles;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < limit);
    acknowledged = (reg_ack === 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    if (!acknowledged) return;
    fall_cycles = 0;
    do begin
      @(posedge cfg_clk);
      fall_cycles++;
    end while (reg_ack !== 1'b0 && fall_cycles < 100);
    if (fall_cycles > 2) fail($sformatf("reg_ack fell %0d cycles after the request", fall_cycles));
  endtask

  // Core cycles in a number of cfg_clk cycles
  function automatic longint cfg_in_core(int cycles);
    return longint'($ceil(real'(cycles) * CFG_PERIOD / core_period));
  endfunction

  // Random value of a register that leaves the traffic of the run alone
  function automatic logic [31:0] harmless_value(int address);
    case (address)
      ADDR_TIMEOUT: return 32'($urandom_range(32'h600, 32'hFFF));
      ADDR_GUARD: return 32'($urandom_range(32'h41, 32'h1FF));
      default: return 32'($urandom_range(32'h0001_0000, 32'h001F_FFFF));
    endcase
  endfunction

  function automatic string register_name(int address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_SCALE: return "SCALE";
      ADDR_TIMEOUT: return "TIMEOUT";
      ADDR_GUARD: return "GUARD";
      ADDR_HORIZON: return "HORIZON";
      default: return $sformatf("register 0x%03h", address);
    endcase
  endfunction

  // Write the low half of one codebook word while an RB runs, raise the high
  // half, reset the register port while the high half waits, and access a
  // register from the first cycle after the reset
  task automatic register_reset_case(int index, int p, int word, logic [63:0] new_word, int write_offset,
                                     int reset_offset, int drop_edge, bit write, int address,
                                     logic [31:0] value, bit preset);
    rb_entry running;
    rb_entry entry;
    string name;
    string access;
    int started;
    int received;
    int codebook_address;
    int cycles;
    int limit;
    bit acknowledged;
    logic [63:0] old_word;
    logic [63:0] high_air;
    logic [63:0] request_air;
    logic [31:0] previous;
    logic [31:0] data;

    old_word = model.codebook[p][word];
    codebook_address = ADDR_CODEBOOK + 256 * p + 2 * word;
    name = register_name(address);
    access = write ? $sformatf("write of 0x%0h to %s", value, name) : $sformatf("read of %s", name);
    note($sformatf("register_reset case %0d: word %0d of partition %0d (0x%03h), low half %0d cycles after the RB start is seen, register port reset %0d cycles after the high half, then a %s",
                   index, word, p, codebook_address, write_offset, reset_offset, access));

    // Set the register to read, or note the value to restore
    reg_read(address, previous);
    if (preset) begin
      reg_write(address, value);
      reg_expect(address, value, name);
    end
    if (write && value == previous) value = value + 1;

    // Start one RB and write the low half while it runs
    read_counter(ADDR_RB_STARTED, started);
    received = sections_received;
    running = plan_rb(air_time + 3000, (5 * index + 3) % 24, index % 14, 1'b0, 0, 4, 256);
    running.label = "running at the register port reset";
    send_all(running);
    wait_rb_started(started + 1, 20000);
    wait_core(write_offset);
    reg_write(codebook_address, new_word[31:0]);

    // Raise the high half, which waits for the RB's last weight
    raise_request(1'b1, codebook_address + 1, new_word[63:32]);
    high_air = air_time;
    wait_core(reset_offset);
    if (reg_ack !== 1'b0) fail($sformatf("high half of 0x%03h acknowledged before the register port reset", codebook_address));

    // Reset the register port and drop the request during the reset
    @(posedge cfg_clk);
    #1.3;
    rst_cfg_n = 1'b0;
    note($sformatf("register port reset asserted %0d cycles after the high-half request, reg_req dropped on reset edge %0d",
                   air_time - high_air, drop_edge));
    for (int edge_count = 1; edge_count <= CFG_RESET_CYCLES; edge_count++) begin
      @(posedge cfg_clk);
      if (edge_count == drop_edge) reg_req <= 1'b0;
    end
    #1.1;
    rst_cfg_n = 1'b1;
    note("register port reset released");

    // Request on the first cfg_clk edge after the release
    raise_request(write, address, write ? value : 32'h0);
    request_air = air_time;
    limit = int'(real'(2 * RB_CYCLES) * core_period / CFG_PERIOD) + 50;
    finish_request(limit, acknowledged, data, cycles);
    if (!acknowledged) begin
      fail($sformatf("no reg_ack for the %s %0d cycles after the register port reset", access, cycles));
    end else begin
      note($sformatf("%s acknowledged %0d cfg_clk cycles after its request, %0d core cycles after the high-half request",
                     access, cycles, air_time - high_air));
      if (air_time > high_air + RB_TIME + 32 + cfg_in_core(20)) begin
        fail($sformatf("the %s waited %0d core cycles beyond the high-half request", access, air_time - high_air));
      end
    end

    // Check the access took effect
    if (write) begin
      reg_expect(address, value, $sformatf("%s after a write in the first cycle after the register port reset", name));
    end else if (data !== value) begin
      fail($sformatf("%s read in the first cycle after the register port reset gives 0x%08h, expected 0x%08h", name,
                     data, value));
    end else begin
      note($sformatf("%s reads 0x%0h in the first cycle after the register port reset", name, data));
    end

    // The running RB still reads the old word
    while (sections_received == received && air_time < running.timestamp + 64'd2000) @(posedge core_clk);
    if (sections_received == received) fail($sformatf("%s: no section", running.name()));

    // Check that the next RB uses the abandoned high half's word
    model.codebook[p][word] = new_word;
    entry = plan_rb(air_time + 3000, (5 * index + 6) % 24, (index + 7) % 14, 1'b0, 0, 4, 256);
    entry.label = $sformatf("after a register port reset, word %0d of partition %0d rewritten", word, p);
    check_word_matters(entry, p, word, old_word);
    send_all(entry);
    wait_section(entry);

    // Restore the register
    if (write || preset) begin
      reg_write(address, previous);
      reg_expect(address, previous, name);
    end
  endtask

  // Register accesses after a register port reset, five cases. Case 0 reads
  // TIMEOUT and case 1 writes GUARD, the others draw the register and the
  // kind of access. Every case is drawn ahead of the first.
  localparam int REGISTER_CASES = 5;
  int register_cases = REGISTER_CASES;

  task automatic run_register_reset();
    rb_entry entry;
    int partition[REGISTER_CASES];
    int word[REGISTER_CASES];
    logic [63:0] data[REGISTER_CASES];
    int write_offset[REGISTER_CASES];
    int reset_offset[REGISTER_CASES];
    int drop_edge[REGISTER_CASES];
    bit write[REGISTER_CASES];
    int address[REGISTER_CASES];
    logic [31:0] value[REGISTER_CASES];
    bit preset[REGISTER_CASES];
    int read_choices[5];
    int write_choices[3];
    int started;

    configure(2, 1);
    read_counter(ADDR_RB_STARTED, started);
    read_choices = '{ADDR_TIMEOUT, ADDR_GUARD, ADDR_HORIZON, ADDR_SCALE, ADDR_ID};
    write_choices = '{ADDR_TIMEOUT, ADDR_GUARD, ADDR_HORIZON};

    // Draw the cases
    for (int c = 0; c < REGISTER_CASES; c++) begin
      partition[c] = $urandom_range(PARTITIONS - 1);
      word[c] = $urandom_range(2 * ANTENNAS - 1);
      data[c] = {$urandom, $urandom};
      write_offset[c] = $urandom_range(100, 400);
      reset_offset[c] = $urandom_range(40, 140);
      drop_edge[c] = $urandom_range(1, CFG_RESET_CYCLES);
      write[c] = 1'($urandom);
      if (write[c]) begin
        address[c] = write_choices[$urandom_range(2)];
        value[c] = harmless_value(address[c]);
        preset[c] = 1'b0;
      end else begin
        address[c] = read_choices[$urandom_range(4)];
        preset[c] = (address[c] != ADDR_SCALE && address[c] != ADDR_ID);
        if (preset[c]) value[c] = harmless_value(address[c]);
        else value[c] = (address[c] == ADDR_SCALE) ? 32'd2 : 32'h4253_5201;
      end
    end
    partition[0] = 1;
    word[0] = 3;
    write[0] = 1'b0;
    address[0] = ADDR_TIMEOUT;
    value[0] = 32'h800;
    preset[0] = 1'b0;
    write[1] = 1'b1;
    address[1] = ADDR_GUARD;
    value[1] = 32'h12B;
    preset[1] = 1'b0;

    for (int c = 0; c < register_cases; c++) begin
      if (data[c] == model.codebook[partition[c]][word[c]]) data[c] = ~data[c];
      register_reset_case(c, partition[c], word[c], data[c], write_offset[c], reset_offset[c], drop_edge[c],
                          write[c], address[c], value[c], preset[c]);
    end

    // Check that a later RB keeps every word written
    entry = plan_rb(air_time + 3000, 23, 9, 1'b0, 0, 4, 256);
    entry.label = "last RB";
    send_all(entry);
    wait_all_resolved();
    check_counter(ADDR_RB_STARTED, "RB_STARTED", started + 2 * REGISTER_CASES + 1);
    check_conservation(sections_received - sections_base);
  endtask

  // Main sequence
  initial begin
    errors = 0;
    entry_count = 0;
    sections_received = 0;
    sections_dropped = 0;
    sections_base = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    model = new();
    note($sformatf("test %s, seed %0d, core period %0.4f ns", test_name, seed, core_period));

    case (test_name)
      "workload": test_id = 1;
      "reset_core": test_id = 2;
      "reset_port": test_id = 3;
      "review_data": test_id = 4;
      "review_timing": test_id = 5;
      "review_align": test_id = 6;
      "review_queue": test_id = 7;
      "mixed": test_id = 8;
      "ahead_drops": test_id = 9;
      "test_mode_low": test_id = 10;
      "test_mode_high": test_id = 11;
      "codebook_reset": test_id = 12;
      "register_reset": test_id = 13;
      "codebook_and_register_reset": test_id = 14;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_id = 99;
      end
    endcase
    if (test_id == 3) check_test_clocks();
    if (test_id == 10 || test_id == 11) run_test_mode(test_id == 11);
    bring_up();
    test_running = test_id;
  end

  // Run each test in a process of its own to keep the C++ output small
  initial begin
    wait (test_running == 1);
    run_workload();
    finish_run();
  end

  initial begin
    wait (test_running == 2);
    run_reset_core();
    finish_run();
  end

  initial begin
    wait (test_running == 3);
    run_reset_port();
    finish_run();
  end

  initial begin
    wait (test_running == 4);
    run_review_data();
    finish_run();
  end

  initial begin
    wait (test_running == 5);
    run_review_timing();
    finish_run();
  end

  initial begin
    wait (test_running == 6);
    run_review_align();
    finish_run();
  end

  initial begin
    wait (test_running == 7);
    run_review_queue();
    finish_run();
  end

  initial begin
    wait (test_running == 8);
    run_mixed();
    finish_run();
  end

  initial begin
    wait (test_running == 9);
    run_ahead_drops();
    finish_run();
  end

  initial begin
    wait (test_running == 12);
    run_codebook_reset();
    finish_run();
  end

  initial begin
    wait (test_running == 13);
    run_register_reset();
    finish_run();
  end

  // Run both codebook write tests in one run, since sign-off takes twelve runs at most
  initial begin
    wait (test_running == 14);
    run_codebook_reset();
    run_register_reset();
    finish_run();
  end

  initial begin
    wait (test_running == 99);
    finish_run();
  end

  // Print the verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #400000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
