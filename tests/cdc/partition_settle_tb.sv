// Partition with settling synchronizers under port and core resets
`timescale 1ns / 1ps

module partition_settle_tb;

  import bsr_model_pkg::*;
  import bsr_tb_pkg::*;

  localparam int PART = 0;
  localparam int RB_TIME = 1344;
  localparam int REQUEST_GAP = 8;
  localparam int MAX_ERRORS = 20;

  // Clocks, the port on its own period and phase
  logic core_clk;
  logic port_clk;

  initial begin
    core_clk = 1'b0;
    #0.211;
    forever #0.44445 core_clk = ~core_clk;
  end

  initial begin
    port_clk = 1'b0;
    #1.050;
    forever #1.281 port_clk = ~port_clk;
  end

  logic rst_port_n;
  logic rst_core_n;
  logic [63:0] rx_tdata;
  logic rx_tvalid;
  logic rx_tlast;
  logic rx_tready;
  logic bank_ready;
  logic [73:0] bank_tag;
  logic rb_start;
  logic bank_drop;
  logic port_up;
  logic psum_valid;
  logic [47:0] psum_data;
  logic [4:0] psum_beam;
  logic [3:0] psum_sc;
  logic psum_last;
  logic cb_we;
  logic [6:0] cb_addr;
  logic [63:0] cb_wdata;
  logic err_malformed;
  logic err_saturated;
  logic [3:0] scan_out;

  bsr_partition dut (
    .port_clk      (port_clk),
    .rst_port_n    (rst_port_n),
    .rx_tdata      (rx_tdata),
    .rx_tvalid     (rx_tvalid),
    .rx_tlast      (rx_tlast),
    .rx_tready     (rx_tready),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out),
    .bank_ready    (bank_ready),
    .bank_tag      (bank_tag),
    .rb_start      (rb_start),
    .bank_drop     (bank_drop),
    .port_up       (port_up),
    .psum_valid    (psum_valid),
    .psum_data     (psum_data),
    .psum_beam     (psum_beam),
    .psum_sc       (psum_sc),
    .psum_last     (psum_last),
    .cb_we         (cb_we),
    .cb_addr       (cb_addr),
    .cb_wdata      (cb_wdata),
    .err_malformed (err_malformed),
    .err_saturated (err_saturated)
  );

  int errors;
  bsr_model model;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $display("[%0t] ERROR: %s", $time, message);
    if (errors == MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // Packets by timestamp, with their fate
  bsr_packet packets[$];
  bit may_be_lost[$];
  bit taken[$];
  bit offered[$];
  bit finished[$];
  bit to_drop[$];
  int running[$];

  function automatic int packet_of(logic [63:0] timestamp);
    foreach (packets[i]) if (packets[i].timestamp == timestamp) return i;
    return -1;
  endfunction

  // Mark every packet that a reset may lose: the one in progress on the port
  // and every one that the core side holds or may still take. After a port
  // reset the core finishes the RB that it runs.
  function automatic void mark_reset_losses(bit core);
    int marked;
    marked = 0;
    foreach (packets[i]) begin
      if (taken[i] && !finished[i] && !may_be_lost[i] && (core || !(i inside {running}))) begin
        may_be_lost[i] = 1'b1;
        marked++;
      end
    end
    $display("[%0t] %s reset: %0d packets may be lost", $time, core ? "core" : "port", marked);
  endfunction

  // Fronthaul driver
  int send_queue[$];
  int current;
  int position;
  beat_t current_beats[$];

  initial begin
    current = -1;
    position = 0;
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tlast = 1'b0;
  end

  always @(posedge port_clk) begin
    // Retire an accepted beat
    if (rx_tvalid && rx_tready && current >= 0) begin
      taken[current] = 1'b1;
      position++;
      if (position == current_beats.size()) begin
        current = -1;
        position = 0;
      end
    end

    // Lose the packet in progress on a port reset, or offer it again after
    // the reset when no beat of it was taken
    if (!rst_port_n && current >= 0) begin
      if (position > 0) may_be_lost[current] = 1'b1;
      else send_queue.push_front(current);
      current = -1;
      position = 0;
    end

    // Take the next packet
    if (current < 0 && send_queue.size() > 0 && rst_port_n) begin
      current = send_queue.pop_front();
      packets[current].to_beats(current_beats);
      position = 0;
    end

    // Offer a beat, or noise while idle
    if (current >= 0) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= current_beats[position];
      rx_tlast <= (position == current_beats.size() - 1);
    end else begin
      rx_tvalid <= 1'b0;
      rx_tdata <= {$urandom, $urandom};
      rx_tlast <= 1'($urandom);
    end
  end

  // No beat is accepted while the port is in reset, or while the core is in
  // reset from the fourth port edge after its fall
  int core_low_edges;

  initial core_low_edges = 0;

  always @(posedge port_clk) begin
    if (rst_core_n) core_low_edges <= 0;
    else core_low_edges <= core_low_edges + 1;
  end

  a_no_beat_in_reset: assert property (@(posedge port_clk)
      !(rx_tvalid && rx_tready && (!rst_port_n || (!rst_core_n && core_low_edges >= 3))))
    else fail("beat accepted in reset");

  // Stand in for the aligner: start or drop each offered bank, within the
  // rules of the partition ports
  int since_request;
  int since_start;
  int drop_percent;
  bit aligner_on;
  int started;
  int dropped;

  initial begin
    since_request = 0;
    since_start = RB_TIME;
    drop_percent = 10;
    aligner_on = 1'b0;
    started = 0;
    dropped = 0;
    rb_start = 1'b0;
    bank_drop = 1'b0;
  end

  // The partition clears its core logic 16 cycles after it sees the core
  // reset, so the stand-in follows its internal reset rather than the pin
  always @(posedge core_clk) begin
    int id;
    rb_start <= 1'b0;
    bank_drop <= 1'b0;
    since_request++;
    since_start++;
    if (!dut.core_rst_n) begin
      running.delete();
    end else if (aligner_on && rst_core_n && bank_ready && !rb_start && !bank_drop && since_request > REQUEST_GAP) begin
      id = packet_of(bank_tag[73:10]);
      if (id < 0) begin
        fail($sformatf("bank offered with tag 0x%0h of no packet sent", bank_tag[73:10]));
      end else if (finished[id] || running.size() > 0 && running[running.size() - 1] == id) begin
        fail($sformatf("packet %0d offered again after its start or drop", id));
      end else begin
        if (packets[id].rb != int'(bank_tag[4:0]) || packets[id].srs != bank_tag[9]
            || packets[id].symbol != int'(bank_tag[8:5])) begin
          fail($sformatf("packet %0d offered with tag fields 0x%0h", id, bank_tag[9:0]));
        end
        if (!offered[id]) to_drop[id] = $urandom_range(99) < drop_percent;
        offered[id] = 1'b1;
        if (to_drop[id]) begin
          bank_drop <= 1'b1;
          since_request = 0;
          finished[id] = 1'b1;
          dropped++;
        end else if (since_start >= RB_TIME) begin
          rb_start <= 1'b1;
          since_request = 0;
          since_start = 0;
          running.push_back(id);
          started++;
        end
      end
    end
  end

  // Check every partial sum against the model
  int sums_of_rb;
  int sums_checked;

  initial begin
    sums_of_rb = 0;
    sums_checked = 0;
  end

  always @(posedge core_clk) begin
    if (!dut.core_rst_n) begin
      sums_of_rb = 0;
    end else if (psum_valid) begin
      if (running.size() == 0) begin
        fail("partial sum with no RB started");
      end else begin
        int id;
        int beam;
        int subcarrier;
        int real_part;
        int imaginary_part;
        id = running[0];
        beam = (sums_of_rb / (12 * 5)) * 5 + sums_of_rb % 5;
        subcarrier = (sums_of_rb / 5) % 12;
        if (sums_of_rb >= 360) begin
          beam = 30 + (sums_of_rb - 360) % 2;
          subcarrier = (sums_of_rb - 360) / 2;
        end
        real_part = model.partial_sum(packets[id], PART, beam, subcarrier, 0);
        imaginary_part = model.partial_sum(packets[id], PART, beam, subcarrier, 1);
        if (int'(psum_beam) != beam || int'(psum_sc) != subcarrier) begin
          fail($sformatf("packet %0d: partial sum %0d is beam %0d subcarrier %0d, expected %0d %0d",
                         id, sums_of_rb, psum_beam, psum_sc, beam, subcarrier));
        end else if (psum_data !== {24'(imaginary_part), 24'(real_part)}) begin
          fail($sformatf("packet %0d: beam %0d subcarrier %0d is 0x%012h, expected 0x%06h%06h", id, beam,
                         subcarrier, psum_data, 24'(imaginary_part), 24'(real_part)));
        end else begin
          sums_checked++;
        end
        sums_of_rb++;
        if (psum_last != (sums_of_rb == 384)) fail($sformatf("psum_last is %0d on partial sum %0d", psum_last, sums_of_rb - 1));
        if (psum_last || sums_of_rb == 384) begin
          finished[id] = 1'b1;
          void'(running.pop_front());
          sums_of_rb = 0;
        end
      end
    end
  end

  // Port N stays idle after its reset until the core has returned its banks
  logic early_ready;

  bank_return_check u_bank_return (
    .port_clk   (port_clk),
    .rst_port_n (rst_port_n),
    .rx_tready  (rx_tready),
    .test_mode  (1'b0),
    .core_busy  (dut.u_grid_banks.core_busy),
    .early      (early_ready)
  );

  always @(posedge early_ready) fail("rx_tready rose after the port reset while the core still held a bank");

  // port_up falls once the port reset has crossed into the core clock
  int port_low_cycles;

  initial port_low_cycles = 0;

  always @(posedge core_clk) begin
    port_low_cycles <= rst_port_n ? 0 : port_low_cycles + 1;
    if (port_low_cycles >= 8 && port_up) fail("port_up high 8 core cycles into the port reset");
  end

  // Stimulus helpers
  int next_rb;

  function automatic void queue_packets(int count);
    for (int i = 0; i < count; i++) begin
      bsr_packet packet;
      packet = packet_maker::random_packet(64'h0000_3A5C_0000_0000 + 64'(packets.size()) * 64'd4096,
                                           next_rb % 24, next_rb % 14, next_rb % 2, 0, 7, 256);
      next_rb++;
      packets.push_back(packet);
      may_be_lost.push_back(1'b0);
      taken.push_back(1'b0);
      offered.push_back(1'b0);
      finished.push_back(1'b0);
      to_drop.push_back(1'b0);
      send_queue.push_back(packets.size() - 1);
    end
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Wait until the core side has taken and started a bank
  task automatic wait_running(int timeout);
    int waited;
    waited = 0;
    while (running.size() == 0 && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (running.size() == 0) fail("no RB running when a reset was due");
  endtask

  task automatic pulse_port_reset(int hold_cycles);
    @(posedge port_clk);
    #0.37;
    rst_port_n = 1'b0;
    mark_reset_losses(1'b0);
    repeat (hold_cycles) @(posedge port_clk);
    #0.41;
    rst_port_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int hold_cycles);
    @(posedge core_clk);
    #0.13;
    rst_core_n = 1'b0;
    mark_reset_losses(1'b1);
    core_cycles(hold_cycles);
    #0.29;
    rst_core_n = 1'b1;
  endtask

  // Program the codebook while no RB runs
  task automatic program_codebook();
    for (int word = 0; word < 128; word++) begin
      @(posedge core_clk);
      cb_we <= 1'b1;
      cb_addr <= 7'(word);
      cb_wdata <= dft_codebook_word(PART, word);
      model.codebook[PART][word] = dft_codebook_word(PART, word);
    end
    @(posedge core_clk);
    cb_we <= 1'b0;
  endtask

  // Wait until every packet has been sent and every one that no reset
  // touched has been started and finished, or dropped
  function automatic bit settled();
    if (send_queue.size() > 0 || current >= 0 || running.size() > 0) return 1'b0;
    foreach (packets[i]) if (!may_be_lost[i] && !finished[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drain(int timeout);
    int waited;
    waited = 0;
    while (!settled() && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= timeout) fail("traffic did not drain");
    core_cycles(200);
  endtask

  int seed;
  int lost;

  initial begin
    errors = 0;
    next_rb = 0;
    model = new();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    cb_we = 1'b0;
    cb_addr = '0;
    cb_wdata = '0;

    // Power-on reset, core first
    rst_port_n = 1'b0;
    rst_core_n = 1'b0;
    #100.3;
    rst_core_n = 1'b1;
    #7.1;
    rst_port_n = 1'b1;
    core_cycles(60);
    program_codebook();
    core_cycles(40);
    aligner_on = 1'b1;

    // Back-to-back traffic
    $display("[%0t] traffic", $time);
    queue_packets(4);
    drain(40000);

    // Port reset while the core reads a bank and a packet is in progress
    $display("[%0t] port reset during an RB", $time);
    queue_packets(4);
    wait_running(20000);
    core_cycles(300 + $urandom_range(400));
    pulse_port_reset(20 + $urandom_range(20));
    drain(40000);

    // Core reset during the port's wait after its own reset
    $display("[%0t] core reset while the port waits for its banks", $time);
    queue_packets(4);
    wait_running(20000);
    core_cycles(200 + $urandom_range(200));
    pulse_port_reset(20);
    core_cycles(40 + $urandom_range(40));
    if (dut.u_grid_banks.u_port_control.loaded !== 1'b0) fail("the port side ended its wait before the core reset");
    pulse_core_reset(30 + $urandom_range(20));
    drain(40000);

    // Core reset alone in mid-traffic
    $display("[%0t] core reset during traffic", $time);
    queue_packets(4);
    wait_running(20000);
    core_cycles($urandom_range(1200));
    pulse_core_reset(30);
    drain(40000);

    // Resets of either side at random times
    $display("[%0t] random resets", $time);
    for (int round = 0; round < 6; round++) begin
      queue_packets(3);
      core_cycles(500 + $urandom_range(2500));
      if ($urandom_range(1)) pulse_port_reset(5 + $urandom_range(30));
      else pulse_core_reset(20 + $urandom_range(30));
    end
    drain(60000);

    // Every packet not exposed to a reset was started or dropped once
    lost = 0;
    foreach (packets[i]) begin
      if (may_be_lost[i]) lost++;
      else if (!finished[i]) fail($sformatf("packet %0d (RB %0d) was never started or dropped", i, packets[i].rb));
    end
    $display("packets %0d, started %0d, dropped %0d, exposed to a reset %0d, partial sums checked %0d",
             packets.size(), started, dropped, lost, sums_checked);
    if (sums_checked < 8 * 384) fail("too few partial sums checked");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
