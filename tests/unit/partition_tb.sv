// Partition unit testbench
`timescale 1ps/1ps

module partition_tb;
  import bsr_pkg::*;

  localparam time PORT_HALF = 1280;
  localparam int MAX_PACKETS = 96;
  localparam int MAX_BEATS = 64;
  localparam int WORDS = 96;

  // Packet kinds
  localparam int GOOD = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;
  localparam int BAD_RB = 3;
  localparam int BAD_SYMBOL = 4;

  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  real core_period_ns;

  // Start the core clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "partition_tb: no positive +period_ns given");
    end
    $display("partition_tb: core clock period %0.4f ns", core_period_ns);
    forever #(core_period_ns * 1000.0 / 2.0) core_clk = ~core_clk;
  end

  always #PORT_HALF port_clk = ~port_clk;

  logic        rst_port_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
  logic [63:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tlast = 1'b0;
  logic        rx_tready;
  logic        bank_ready;
  logic [TAG_WIDTH-1:0] bank_tag;
  logic        rb_start = 1'b0;
  logic        bank_drop = 1'b0;
  logic        port_up;
  logic        psum_valid;
  logic [47:0] psum_data;
  logic [4:0]  psum_beam;
  logic [3:0]  psum_sc;
  logic        psum_last;
  logic        cb_we = 1'b0;
  logic [6:0]  cb_addr = '0;
  logic [63:0] cb_wdata = '0;
  logic        err_malformed;
  logic        err_saturated;

  bsr_partition dut (.*);

  // Packet store
  logic [63:0] beat_store [MAX_PACKETS][MAX_BEATS];
  logic        last_store [MAX_PACKETS][MAX_BEATS];
  int          length [MAX_PACKETS];
  logic [63:0] expected [MAX_PACKETS][WORDS];
  logic [TAG_WIDTH-1:0] packet_tag [MAX_PACKETS];
  int          kind [MAX_PACKETS];
  int          saturating [MAX_PACKETS];
  bit          to_drop [MAX_PACKETS];
  bit          may_be_lost [MAX_PACKETS];
  bit          offered [MAX_PACKETS];
  bit          finished [MAX_PACKETS];
  int          packet_count = 0;

  int errors = 0;
  int words_checked = 0;
  int malformed_sent = 0;
  int saturated_sent = 0;
  int malformed_seen = 0;
  int saturated_seen = 0;
  int rb_started = 0;
  int rb_dropped = 0;

  // Reference decompression
  function automatic logic [15:0] sample_of(logic [8:0] mantissa, int exponent);
    logic signed [15:0] value;
    value = 16'(signed'(mantissa));
    if (exponent > 7) begin
      if (mantissa == 9'd0) begin
        return 16'd0;
      end
      return mantissa[8] ? 16'h8000 : 16'h7fff;
    end
    return 16'(value <<< exponent);
  endfunction

  // Build one packet
  function automatic int build_packet(int packet_kind, int rb, int symbol, bit srs,
                                      int cut, int extra, bit with_saturation);
    int id;
    logic [7:0] payload [448];
    logic [8:0] mantissa [24];
    logic [215:0] bits;
    int exponent;
    logic [63:0] timestamp;
    int beat_total;

    id = packet_count;
    packet_count++;
    timestamp = {32'h0000_1000 + 32'(id), $urandom()};
    saturating[id] = 0;

    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      exponent = $urandom_range(0, 7);
      if (with_saturation && (antenna % 5 == 1)) begin
        exponent = $urandom_range(8, 15);
      end
      if (exponent > 7) begin
        saturating[id]++;
      end
      for (int value = 0; value < 24; value++) begin
        case ($urandom_range(0, 7))
          0: mantissa[value] = 9'h100;
          1: mantissa[value] = 9'h0ff;
          2: mantissa[value] = 9'h000;
          default: mantissa[value] = 9'($urandom());
        endcase
        bits[215 - 9 * value -: 9] = mantissa[value];
      end
      payload[28 * antenna] = {4'($urandom()), 4'(exponent)};
      for (int index = 0; index < 27; index++) begin
        payload[28 * antenna + 1 + index] = bits[215 - 8 * index -: 8];
      end
      for (int pair = 0; pair < 6; pair++) begin
        expected[id][antenna * 6 + pair] = {sample_of(mantissa[4 * pair + 3], exponent),
                                            sample_of(mantissa[4 * pair + 2], exponent),
                                            sample_of(mantissa[4 * pair + 1], exponent),
                                            sample_of(mantissa[4 * pair], exponent)};
      end
    end

    beat_store[id][0] = timestamp;
    beat_store[id][1] = {$urandom(), 19'($urandom()), srs, 4'(symbol), 3'($urandom()), 5'(rb)};
    for (int beat = 2; beat < PACKET_BEATS; beat++) begin
      for (int index = 0; index < 8; index++) begin
        beat_store[id][beat][8 * index +: 8] = payload[8 * (beat - 2) + index];
      end
    end

    beat_total = PACKET_BEATS;
    if (packet_kind == SHORT) begin
      beat_total = cut;
    end else if (packet_kind == LONG) begin
      beat_total = PACKET_BEATS + extra;
      for (int beat = PACKET_BEATS; beat < beat_total; beat++) begin
        beat_store[id][beat] = {$urandom(), $urandom()};
      end
    end
    for (int beat = 0; beat < beat_total; beat++) begin
      last_store[id][beat] = (beat == beat_total - 1);
    end
    length[id] = beat_total;
    kind[id] = packet_kind;
    packet_tag[id] = {timestamp, srs, 4'(symbol), 5'(rb)};
    to_drop[id] = 1'b0;
    may_be_lost[id] = 1'b0;
    offered[id] = 1'b0;
    finished[id] = 1'b0;
    if (packet_kind != GOOD) begin
      malformed_sent++;
    end
    return id;
  endfunction

  // Drive the fronthaul port on falling edges, so that every change is
  // half a cycle away from the edge that samples it. A beat was taken at the
  // rising edge if it was valid and the ready seen at the last falling edge
  // was high, since resets change only just after a rising edge.
  bit ready_seen = 1'b0;
  int send_queue [$];
  int current = -1;
  int beat = 0;
  bit abort_packet = 1'b0;
  int accepted_beats = 0;
  time packet_end_time [MAX_PACKETS];
  time packet_first_time [MAX_PACKETS];
  int first_beat_cycle [MAX_PACKETS];
  int last_beat_cycle [MAX_PACKETS];
  int port_cycle = 0;

  always @(posedge port_clk) begin
    port_cycle++;
  end

  always @(negedge port_clk) begin
    if (rx_tvalid && ready_seen) begin
      accepted_beats++;
      if (beat == 0) begin
        first_beat_cycle[current] = port_cycle;
        packet_first_time[current] = $time;
      end
      if (beat == length[current] - 1) begin
        last_beat_cycle[current] = port_cycle;
        packet_end_time[current] = $time + PORT_HALF;
        current = -1;
      end else begin
        beat++;
      end
    end
    if (abort_packet) begin
      if (current >= 0) begin
        may_be_lost[current] = 1'b1;
        $display("[%0t] packet %0d abandoned at beat %0d", $time, current, beat);
      end
      current = -1;
      abort_packet = 1'b0;
    end
    if (current < 0 && send_queue.size() > 0) begin
      current = send_queue.pop_front();
      beat = 0;
    end
    ready_seen = rx_tready;
    rx_tvalid <= current >= 0;
    if (current >= 0) begin
      rx_tdata <= beat_store[current][beat];
      rx_tlast <= last_store[current][beat];
    end else begin
      rx_tdata <= {$urandom(), $urandom()};
      rx_tlast <= 1'($urandom());
    end
  end

  // Count port edges since the core reset fell
  int core_low_edges;

  always @(posedge port_clk) begin
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
  end

  // No beat is taken while a reset is low or the logic behind it is reset.
  // The core reset reaches rx_tready through a synchronizer, so beats may
  // still pass at the first three port edges after it falls.
  property no_beat_in_reset;
    @(posedge port_clk) !(rx_tvalid && rx_tready &&
                         (!rst_port_n || (!rst_core_n && core_low_edges >= 3) ||
                          !dut.port_rst_n || !dut.core_rst_n));
  endproperty

  assert property (no_beat_in_reset) else begin
    $error("beat accepted during reset");
    errors++;
  end

  // Find a packet by its tag
  function automatic int packet_of(logic [TAG_WIDTH-1:0] tag);
    for (int id = 0; id < packet_count; id++) begin
      if (kind[id] == GOOD && packet_tag[id] == tag) begin
        return id;
      end
    end
    return -1;
  endfunction

  // Stand in for the aligner: start or drop each offered bank
  int running_packet = -1;
  int bank_packet [2] = '{-1, -1};
  int quiet = 0;
  int last_offered = -1;
  int pending_start = -1;
  int offered_id;
  bit aligner_enable = 1'b1;
  time ready_latency_max = 0;
  time ready_latency_min = 0;

  always @(negedge core_clk) begin
    rb_start <= 1'b0;
    bank_drop <= 1'b0;
    quiet++;
    if (!dut.core_rst_n) begin
      running_packet = -1;
      pending_start = -1;
      last_offered = -1;
      quiet = 0;
    end else if (bank_ready) begin
      offered_id = packet_of(bank_tag);
      if (offered_id < 0) begin
        $error("offered tag %h matches no good packet", bank_tag);
        errors++;
      end else if (offered_id != last_offered) begin
        if (offered[offered_id]) begin
          $error("packet %0d offered twice", offered_id);
          errors++;
        end
        offered[offered_id] = 1'b1;
        if (offered_id < last_offered) begin
          $error("packet %0d offered after packet %0d", offered_id, last_offered);
          errors++;
        end
        if (!may_be_lost[offered_id]) begin
          if ($time - packet_end_time[offered_id] > ready_latency_max) begin
            ready_latency_max = $time - packet_end_time[offered_id];
          end
          if (ready_latency_min == 0 || $time - packet_end_time[offered_id] < ready_latency_min) begin
            ready_latency_min = $time - packet_end_time[offered_id];
          end
        end
        last_offered = offered_id;
      end
      if (aligner_enable && offered_id >= 0 && quiet > 10) begin
        if (to_drop[offered_id]) begin
          bank_drop <= 1'b1;
          finished[offered_id] = 1'b1;
          rb_dropped++;
          quiet = 0;
          $display("[%0t] drop packet %0d", $time, offered_id);
        end else if (running_packet < 0 && pending_start < 0) begin
          rb_start <= 1'b1;
          pending_start = offered_id;
          quiet = 0;
          $display("[%0t] start packet %0d", $time, offered_id);
        end
      end
    end
  end

  // Check every grid word that the MAC array reads
  logic [2:0] read_valid;
  logic [2:0] read_bank;
  logic [6:0] read_address [3];
  int reads_of_rb = 0;

  always @(negedge core_clk) begin
    if (!dut.core_rst_n) begin
      read_valid = '0;
      reads_of_rb = 0;
      bank_packet = '{-1, -1};
    end else begin
      if (dut.u_grid_banks.start) begin
        if (pending_start < 0) begin
          $error("RB start with no request");
          errors++;
        end else begin
          bank_packet[dut.u_grid_banks.start_bank] = pending_start;
          running_packet = pending_start;
          pending_start = -1;
          reads_of_rb = 0;
          rb_started++;
        end
      end
      read_valid = {read_valid[1:0], dut.grid_read};
      if (dut.grid_read) begin
        reads_of_rb++;
      end
      read_bank = {read_bank[1:0], dut.grid_read_bank};
      read_address[2] = read_address[1];
      read_address[1] = read_address[0];
      read_address[0] = dut.grid_read_address;
      if (read_valid[2]) begin
        if (bank_packet[read_bank[2]] < 0) begin
          $error("read of bank %0d with no RB", read_bank[2]);
          errors++;
        end else if (dut.grid_read_data !== expected[bank_packet[read_bank[2]]][read_address[2]]) begin
          $error("packet %0d word %0d read %h, expected %h", bank_packet[read_bank[2]],
                 read_address[2], dut.grid_read_data,
                 expected[bank_packet[read_bank[2]]][read_address[2]]);
          errors++;
        end else begin
          words_checked++;
        end
      end
      if (dut.bank_release) begin
        if (reads_of_rb != bsr_pkg::RB_CYCLES) begin
          $error("RB of packet %0d released after %0d reads", running_packet, reads_of_rb);
          errors++;
        end
        if (running_packet >= 0) begin
          finished[running_packet] = 1'b1;
        end
        running_packet = -1;
      end
    end
  end

  // Count the error events
  always @(negedge core_clk) begin
    if (err_malformed) begin
      malformed_seen++;
    end
    if (err_saturated) begin
      saturated_seen++;
    end
  end

  // Check that the codebook write of the first cycle after reset arrives
  int codebook_writes = 0;

  always @(negedge core_clk) begin
    if (dut.u_mac_array.cb_we && dut.u_mac_array.cb_addr == 7'h5a
        && dut.u_mac_array.cb_wdata == 64'h0123_4567_89ab_cdef) begin
      codebook_writes++;
    end
  end

  // Stimulus helpers
  task automatic send(int id);
    send_queue.push_back(id);
  endtask

  task automatic wait_idle();
    while (send_queue.size() > 0 || current >= 0) begin
      @(negedge port_clk);
    end
  endtask

  task automatic wait_finished();
    int guard;
    guard = 0;
    for (int id = 0; id < packet_count; id++) begin
      while (kind[id] == GOOD && !may_be_lost[id] && !finished[id] && guard < 400000) begin
        @(negedge core_clk);
        guard++;
      end
    end
    if (guard >= 400000) begin
      $error("packets not finished in time");
      errors++;
    end
  endtask

  task automatic check_known();
    if ($isunknown({rx_tready, bank_ready, port_up, psum_valid, psum_last,
                    err_malformed, err_saturated, scan_out})) begin
      $error("control output unknown after reset");
      errors++;
    end
  endtask

  // Mark banks that a reset may return unprocessed
  task automatic mark_held_banks();
    for (int id = 0; id < packet_count; id++) begin
      if (kind[id] == GOOD && !finished[id] && packet_end_time[id] != 0) begin
        may_be_lost[id] = 1'b1;
      end
    end
  endtask

  int id;
  int first_id;
  int throughput_cycles;
  int expected_malformed;

  initial begin
    if (!$value$plusargs("seed=%d", id)) begin
      id = 1;
    end
    void'($urandom(id));
    for (int index = 0; index < MAX_PACKETS; index++) begin
      packet_end_time[index] = 0;
    end

    // Power-on reset with a packet waiting, so that the first beat is offered
    // in the first cycle after the resets end
    $display("power-on reset");
    first_id = build_packet(GOOD, 3, 2, 1'b1, 0, 0, 1'b0);
    send(first_id);
    repeat (24) @(posedge core_clk);
    check_known();
    @(posedge port_clk);
    #100 rst_core_n = 1'b1;
    repeat (3) @(posedge port_clk);
    #100 rst_port_n = 1'b1;
    repeat (40) @(posedge core_clk);
    check_known();

    // Back-to-back good packets, tvalid always high
    $display("back-to-back packets");
    for (int index = 0; index < 7; index++) begin
      send(build_packet(GOOD, index, index % 14, index[0], 0, 0, index % 3 == 0));
    end
    to_drop[3] = 1'b1;
    to_drop[4] = 1'b1;
    wait_idle();
    wait_finished();
    throughput_cycles = last_beat_cycle[4] - first_beat_cycle[4] + 1;
    $display("packet 4 took %0d port cycles from first to last beat", throughput_cycles);

    // Malformed packets between good ones
    $display("malformed packets");
    expected_malformed = malformed_sent;
    send(build_packet(SHORT, 5, 1, 1'b0, 1, 0, 1'b0));
    send(build_packet(GOOD, 6, 1, 1'b0, 0, 0, 1'b0));
    send(build_packet(SHORT, 5, 1, 1'b0, 2, 0, 1'b0));
    send(build_packet(SHORT, 5, 1, 1'b0, 40, 0, 1'b0));
    send(build_packet(SHORT, 5, 1, 1'b0, 57, 0, 1'b0));
    send(build_packet(GOOD, 7, 2, 1'b1, 0, 0, 1'b1));
    send(build_packet(LONG, 8, 1, 1'b0, 0, 1, 1'b0));
    send(build_packet(LONG, 8, 1, 1'b0, 0, 5, 1'b0));
    send(build_packet(BAD_RB, 24, 1, 1'b0, 0, 0, 1'b1));
    send(build_packet(BAD_RB, 31, 1, 1'b0, 0, 0, 1'b0));
    send(build_packet(BAD_SYMBOL, 9, 14, 1'b0, 0, 0, 1'b0));
    send(build_packet(BAD_SYMBOL, 9, 15, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 10, 13, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 23, 0, 1'b0, 0, 0, 1'b0));
    wait_idle();
    wait_finished();

    // Port reset in the middle of a packet while the core reads a bank
    $display("port reset during an RB");
    send(build_packet(GOOD, 11, 3, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 12, 3, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 13, 3, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 14, 3, 1'b0, 0, 0, 1'b0));
    while (!(running_packet >= 0 && current >= 0 && beat > 20)) begin
      @(negedge port_clk);
    end
    if (dut.u_mac_array.grid_read !== 1'b1) begin
      $display("note: the MAC array is between reads at the port reset");
    end
    $display("[%0t] port reset with packet %0d running and packet %0d at beat %0d",
             $time, running_packet, current, beat);
    @(posedge port_clk);
    #100 rst_port_n = 1'b0;
    mark_held_banks();
    may_be_lost[running_packet] = 1'b0;
    abort_packet = 1'b1;
    repeat (5) @(posedge port_clk);
    check_known();
    #100 rst_port_n = 1'b1;
    wait_idle();
    wait_finished();

    // Core reset alone in the middle of a packet
    $display("core reset during a packet");
    send(build_packet(GOOD, 15, 4, 1'b0, 0, 0, 1'b1));
    send(build_packet(GOOD, 16, 4, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 17, 4, 1'b0, 0, 0, 1'b0));
    send(build_packet(GOOD, 18, 4, 1'b0, 0, 0, 1'b0));
    while (!(running_packet >= 0 && current >= 0 && beat > 30)) begin
      @(negedge port_clk);
    end
    $display("[%0t] core reset with packet %0d running and packet %0d at beat %0d",
             $time, running_packet, current, beat);
    @(posedge port_clk);
    #100 rst_core_n = 1'b0;
    mark_held_banks();
    repeat (12) @(posedge port_clk);
    check_known();
    #100 rst_core_n = 1'b1;
    @(posedge dut.core_rst_n);
    @(negedge core_clk);
    cb_we <= 1'b1;
    cb_addr <= 7'h5a;
    cb_wdata <= 64'h0123_4567_89ab_cdef;
    @(negedge core_clk);
    cb_we <= 1'b0;
    wait_idle();
    wait_finished();
    if (codebook_writes != 1) begin
      $error("codebook write after core reset seen %0d times", codebook_writes);
      errors++;
    end

    // Final traffic after both resets
    $display("traffic after resets");
    for (int index = 0; index < 4; index++) begin
      send(build_packet(GOOD, 19 + index, 5, 1'b1, 0, 0, 1'b1));
    end
    wait_idle();
    wait_finished();
    repeat (200) @(negedge core_clk);

    // Summary
    for (int index = 0; index < packet_count; index++) begin
      if (kind[index] != GOOD && offered[index]) begin
        $error("malformed packet %0d was offered", index);
        errors++;
      end
      if (kind[index] == GOOD && !may_be_lost[index] && !finished[index]) begin
        $error("packet %0d never finished", index);
        errors++;
      end
    end
    for (int index = 0; index < packet_count; index++) begin
      if (kind[index] == GOOD) begin
        saturated_sent += saturating[index];
      end
    end
    $display("malformed: sent %0d, counted %0d", malformed_sent, malformed_seen);
    if (malformed_seen != malformed_sent) begin
      $error("malformed count mismatch");
      errors++;
    end
    $display("saturated antennas in good packets: %0d, counted %0d",
             saturated_sent, saturated_seen);
    if (saturated_seen != saturated_sent) begin
      $error("saturated count mismatch");
      errors++;
    end
    $display("RBs started %0d, dropped %0d, grid words checked %0d", rb_started, rb_dropped,
             words_checked);
    $display("packet end to bank_ready: %0d to %0d ps", ready_latency_min, ready_latency_max);
    if (rb_started < 10 || words_checked < 10 * bsr_pkg::RB_CYCLES) begin
      $error("too little traffic checked");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS partition_tb");
    end else begin
      $display("FAIL partition_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("time-out");
    $finish;
  end

endmodule
