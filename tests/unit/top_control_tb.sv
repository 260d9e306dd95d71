// Top control unit testbench
`timescale 1ps / 1ps

module top_control_tb;

  localparam int CFG_HALF = 2500;

  // Every input reaches the design DRIVE_SKEW (ps) after the test process
  // writes it, because the process writes in the time step of a clock edge.
  // A register on that edge would otherwise take the new value in one
  // simulator and the old one in another, while a clock gate, whose latch is
  // shut in the high phase, takes it an edge later. Nonblocking writes do not
  // help, since Verilator runs those of an initial block as blocking ones.
  localparam int DRIVE_SKEW = 100;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ---------------------------------------------------------------------
  // Clocks, resets and air time

  logic core_clk = 1'b0;
  real core_period_ns;
  logic cfg_clk = 1'b0;
  logic rst_core_pin_n = 1'b0;
  logic rst_cfg_pin_n = 1'b0;
  logic core_rst_n;
  logic core_rst_early_n;
  logic cfg_rst_n;
  logic cfg_rst_sync_n;
  logic [63:0] air_time_pin = 64'd1000;
  logic [63:0] air_time_q;
  logic        rst_core_delayed_n;
  logic        rst_cfg_delayed_n;

  assign #DRIVE_SKEW rst_core_delayed_n = rst_core_pin_n;
  assign #DRIVE_SKEW rst_cfg_delayed_n = rst_cfg_pin_n;

  // Start the core clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "top_control_tb: no positive +period_ns given");
    end
    $display("top_control_tb: core clock period %0.4f ns", core_period_ns);
    forever #(core_period_ns * 1000.0 / 2.0) core_clk = ~core_clk;
  end

  always #CFG_HALF cfg_clk = ~cfg_clk;

  always @(posedge core_clk) begin
    air_time_pin <= air_time_pin + 64'd1;
    air_time_q <= air_time_pin;
  end

  bsr_reset_sync #(.DELAY(16)) u_core_reset (
    .clk        (core_clk),
    .rst_n_raw  (rst_core_delayed_n),
    .test_mode  (1'b0),
    .rst_n_sync (core_rst_early_n),
    .rst_n      (core_rst_n)
  );

  bsr_reset_sync #(.DELAY(0)) u_cfg_reset (
    .clk        (cfg_clk),
    .rst_n_raw  (rst_cfg_delayed_n),
    .test_mode  (1'b0),
    .rst_n_sync (cfg_rst_sync_n),
    .rst_n      (cfg_rst_n)
  );

  // ---------------------------------------------------------------------
  // Register port and registers

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        reg_req_delayed;
  logic        reg_we_delayed;
  logic [11:0] reg_addr_delayed;
  logic [31:0] reg_wdata_delayed;

  assign #DRIVE_SKEW reg_req_delayed = reg_req;
  assign #DRIVE_SKEW reg_we_delayed = reg_we;
  assign #DRIVE_SKEW reg_addr_delayed = reg_addr;
  assign #DRIVE_SKEW reg_wdata_delayed = reg_wdata;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_stall;

  logic [3:0]  enable;
  logic [3:0]  scale;
  logic [3:0]  average_weight;
  logic [15:0] timeout;
  logic [15:0] guard;
  logic [31:0] horizon;
  logic        average_reset;
  logic [3:0]  cb_we;
  logic [6:0]  cb_addr;
  logic [63:0] cb_wdata;
  logic        codebook_pending;
  logic        codebook_window_tb = 1'b1;
  logic        event_pulse = 1'b0;
  logic [3:0]  missing;
  logic [3:0]  stale_dropped;
  logic [3:0]  ahead_dropped;
  logic        start;
  logic [63:0] start_air_time;
  logic        queue_late;
  logic        queue_order;
  logic        queue_overflow;
  logic        egress_late;
  logic        section_sent;
  logic [3:0]  malformed_tb = '0;
  logic        codebook_window_delayed;
  logic        event_pulse_delayed;
  logic [3:0]  malformed_delayed;

  assign #DRIVE_SKEW codebook_window_delayed = codebook_window_tb;
  assign #DRIVE_SKEW event_pulse_delayed = event_pulse;
  assign #DRIVE_SKEW malformed_delayed = malformed_tb;

  reg_port u_reg_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .rst_core_pin_n   (rst_core_delayed_n),
    .reg_req          (reg_req_delayed),
    .reg_we           (reg_we_delayed),
    .reg_addr         (reg_addr_delayed),
    .reg_wdata        (reg_wdata_delayed),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .access_stall     (access_stall),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  bsr_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_stall     (access_stall),
    .enable           (enable),
    .scale            (scale),
    .average_weight   (average_weight),
    .timeout          (timeout),
    .guard            (guard),
    .horizon          (horizon),
    .average_reset    (average_reset),
    .port_up          (4'b1011),
    .malformed        (malformed_delayed),
    .saturated        ({3'd0, event_pulse_delayed}),
    .missing          (missing),
    .stale_dropped    (stale_dropped),
    .ahead_dropped    (ahead_dropped),
    .rb_started       (start),
    .start_air_time   (start_air_time),
    .queue_late       (queue_late),
    .queue_order      (queue_order),
    .queue_overflow   (queue_overflow),
    .egress_late      (egress_late),
    .section_sent     (section_sent),
    .codebook_window  (codebook_window_delayed),
    .codebook_pending (codebook_pending),
    .cb_we            (cb_we),
    .cb_addr          (cb_addr),
    .cb_wdata         (cb_wdata)
  );

  // reg_ack never rises while either side is in reset
  logic reg_ack_seen = 1'b0;
  always @(posedge cfg_clk) begin
    if (reg_ack && !reg_ack_seen) begin
      check(core_rst_n === 1'b1 && cfg_rst_n === 1'b1, "reg_ack rose during a reset");
    end
    reg_ack_seen <= reg_ack;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output int cycles);
    int guard_cycles;
    @(posedge cfg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    cycles = 0;
    guard_cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    check(reg_ack === 1'b1, $sformatf("no acknowledge for address 0x%03x", address));
    read_value = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      guard_cycles++;
    end while (reg_ack !== 1'b0 && guard_cycles < 10);
    check(guard_cycles <= 4, "reg_ack fell late");
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused_value;
    int cycles;
    reg_access(1'b1, address, data, unused_value, cycles);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    int cycles;
    reg_access(1'b0, address, 32'd0, value, cycles);
    check(value === expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, value, expected));
  endtask

  // ---------------------------------------------------------------------
  // Aligner with a partition model

  logic [3:0]  port_up_tb = 4'hF;
  logic [3:0]  enable_tb;
  logic [15:0] timeout_tb = 16'd100;
  logic [31:0] horizon_tb = 32'd100000;
  logic        codebook_pending_tb = 1'b0;
  logic [3:0]  bank_ready_q;
  logic [73:0] bank_tag_q [4];
  logic [3:0]  rb_start;
  logic [3:0]  bank_drop;
  logic [73:0] start_tag;
  logic [3:0]  start_missing;
  logic        codebook_window;
  logic [3:0]  enable_delayed;
  logic        codebook_pending_delayed;

  assign #DRIVE_SKEW enable_delayed = enable_tb;
  assign #DRIVE_SKEW codebook_pending_delayed = codebook_pending_tb;

  aligner u_aligner (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .air_time         (air_time_q),
    .enable           (enable_delayed),
    .port_up          (port_up_tb),
    .timeout          (timeout_tb),
    .horizon          (horizon_tb),
    .codebook_pending (codebook_pending_delayed),
    .codebook_window  (codebook_window),
    .bank_ready       (bank_ready_q),
    .bank_tag         (bank_tag_q),
    .rb_start         (rb_start),
    .bank_drop        (bank_drop),
    .start            (start),
    .start_tag        (start_tag),
    .start_missing    (start_missing),
    .start_air_time   (start_air_time),
    .missing          (missing),
    .stale_dropped    (stale_dropped),
    .ahead_dropped    (ahead_dropped)
  );

  // The model registers the command at the boundary and at its own input,
  // then updates its output registers, as the partition does.
  logic [73:0] offer_list [4][$];
  logic [3:0]  pin_rb_start;
  logic [3:0]  pin_bank_drop;
  logic [3:0]  part_rb_start;
  logic [3:0]  part_bank_drop;
  logic [3:0]  part_bank_ready;
  logic [73:0] part_bank_tag [4];
  int          last_command [4];
  int          last_start_cycle = -100000;
  int          core_cycle = 0;
  int          started [4];
  int          dropped [4];
  int          count_missing [4];
  int          count_stale [4];
  int          count_ahead [4];
  int          count_start = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge core_clk) begin
    pin_rb_start <= core_rst_n ? rb_start : 4'd0;
    pin_bank_drop <= core_rst_n ? bank_drop : 4'd0;
    part_rb_start <= pin_rb_start;
    part_bank_drop <= pin_bank_drop;
    bank_ready_q <= core_rst_n ? part_bank_ready : 4'd0;
    for (int n = 0; n < 4; n++) begin
      bank_tag_q[n] <= part_bank_tag[n];
      if (part_rb_start[n] || part_bank_drop[n]) begin
        if (offer_list[n].size() != 0) begin
          void'(offer_list[n].pop_front());
        end
      end
      if (part_rb_start[n]) started[n]++;
      if (part_bank_drop[n]) dropped[n]++;
    end
  end

  always @(posedge core_clk) begin
    for (int n = 0; n < 4; n++) begin
      part_bank_ready[n] <= (offer_list[n].size() != 0) && !part_rb_start[n] && !part_bank_drop[n];
      part_bank_tag[n] <= (offer_list[n].size() != 0) ? offer_list[n][0] : 74'd0;
    end
  end

  // Commands only to a waiting bank, 8 cycles apart, starts 1,536 apart
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (pin_rb_start[n] || pin_bank_drop[n]) begin
          check(part_bank_ready[n] === 1'b1, $sformatf("command to partition %0d without a bank", n));
          check(core_cycle - last_command[n] >= 8, $sformatf("commands to partition %0d closer than 8 cycles", n));
          check(!(pin_rb_start[n] && pin_bank_drop[n]), "start and drop together");
          last_command[n] = core_cycle;
        end
        if (missing[n]) count_missing[n]++;
        if (stale_dropped[n]) count_stale[n]++;
        if (ahead_dropped[n]) count_ahead[n]++;
      end
      if (start) begin
        check(core_cycle - last_start_cycle >= bsr_pkg::RB_CYCLES, "RB starts closer than 1,536 cycles");
        check(start_missing == ~rb_start, "start_missing differs from the started set");
        last_start_cycle = core_cycle;
        count_start++;
      end
    end
  end

  function automatic logic [73:0] make_tag(input logic [63:0] timestamp, input logic [4:0] rb);
    return {timestamp, 1'b0, 4'd3, rb};
  endfunction

  task automatic clear_alignment_counts();
    for (int n = 0; n < 4; n++) begin
      started[n] = 0;
      dropped[n] = 0;
      count_missing[n] = 0;
      count_stale[n] = 0;
      count_ahead[n] = 0;
    end
    count_start = 0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_starts(input int count, input int limit);
    int cycles = 0;
    while (count_start < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    wait_core(30);
  endtask

  // Let the start spacing of the previous RB run out
  task automatic wait_spacing();
    while (core_cycle - last_start_cycle < bsr_pkg::RB_CYCLES + 2) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------
  // Section queue and egress

  logic         section_valid = 1'b0;
  logic [127:0] section_data = '0;
  logic         section_first = 1'b0;
  logic         section_last = 1'b0;
  logic         section_ready;
  logic         section_committed;
  logic         section_release;
  logic         read_request;
  logic [8:0]   read_address;
  logic [1:0]   read_tag;
  logic         read_valid;
  logic [1:0]   read_valid_tag;
  logic [127:0] read_data;
  logic [63:0]  tx_tdata;
  logic         tx_tvalid;
  logic         tx_tlast;
  logic         tx_tready = 1'b1;
  logic [15:0]  guard_tb = 16'd64;
  logic         section_valid_delayed;
  logic [127:0] section_data_delayed;
  logic         section_first_delayed;
  logic         section_last_delayed;
  logic         tx_tready_delayed;
  logic [15:0]  guard_delayed;

  assign #DRIVE_SKEW section_valid_delayed = section_valid;
  assign #DRIVE_SKEW section_data_delayed = section_data;
  assign #DRIVE_SKEW section_first_delayed = section_first;
  assign #DRIVE_SKEW section_last_delayed = section_last;
  assign #DRIVE_SKEW tx_tready_delayed = tx_tready;
  assign #DRIVE_SKEW guard_delayed = guard_tb;

  section_queue u_section_queue (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .air_time          (air_time_q),
    .guard             (guard_delayed),
    .section_valid     (section_valid_delayed),
    .section_data      (section_data_delayed),
    .section_first     (section_first_delayed),
    .section_last      (section_last_delayed),
    .section_ready     (section_ready),
    .section_committed (section_committed),
    .section_release   (section_release),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_tag          (read_tag),
    .read_valid        (read_valid),
    .read_valid_tag    (read_valid_tag),
    .read_data         (read_data),
    .queue_late        (queue_late),
    .queue_order       (queue_order),
    .queue_overflow    (queue_overflow)
  );

  egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (1'b0),
    .air_time          (air_time_q),
    .section_committed (section_committed),
    .section_release   (section_release),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_tag          (read_tag),
    .read_valid        (read_valid),
    .read_valid_tag    (read_valid_tag),
    .read_data         (read_data),
    .tx_tdata          (tx_tdata),
    .tx_tvalid         (tx_tvalid),
    .tx_tlast          (tx_tlast),
    .tx_tready         (tx_tready_delayed),
    .egress_late       (egress_late),
    .section_sent      (section_sent)
  );

  function automatic logic [63:0] beat_value(input logic [63:0] timestamp, input int beat);
    if (beat == 0) begin
      return timestamp;
    end
    return {timestamp[31:0] ^ 32'h5A5A_0000, 24'd0, 8'(beat)};
  endfunction

  // Drive one section of 15 words, beat 2i in the low half of word i
  task automatic send_section(input logic [63:0] timestamp);
    for (int word = 0; word < bsr_pkg::SECTION_WORDS; word++) begin
      section_valid = 1'b1;
      section_first = (word == 0);
      section_last = (word == bsr_pkg::SECTION_WORDS - 1);
      section_data = {beat_value(timestamp, 2 * word + 1), beat_value(timestamp, 2 * word)};
      do begin
        @(posedge core_clk);
      end while (!section_ready);
    end
    section_valid = 1'b0;
    section_first = 1'b0;
    section_last = 1'b0;
  endtask

  // Egress monitor
  int          beat_index = 0;
  logic [63:0] section_time;
  logic [63:0] held_data;
  logic        held_valid = 1'b0;
  logic        held_last;
  int          offered_count = 0;
  int          sent_count = 0;
  int          late_count = 0;
  int          order_count = 0;
  int          queue_late_count = 0;
  int          overflow_count = 0;
  logic [63:0] offer_time [$];
  logic [63:0] offer_air [$];
  logic        in_section = 1'b0;
  int          section_cycles = 0;
  int          gap_count = 0;
  int          stall_count = 0;
  int          section_length [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_index = 0;
      held_valid <= 1'b0;
      in_section = 1'b0;
    end else begin
      // Count the cycles of each section and any cycle inside it without a beat
      if (tx_tvalid === 1'b1 && !in_section) begin
        in_section = 1'b1;
        section_cycles = 0;
      end
      if (in_section) begin
        section_cycles++;
        if (tx_tvalid !== 1'b1) gap_count++;
        if (tx_tvalid === 1'b1 && !tx_tready_delayed) stall_count++;
        if (tx_tvalid === 1'b1 && tx_tready_delayed && tx_tlast === 1'b1) begin
          section_length.push_back(section_cycles);
          in_section = 1'b0;
        end
      end

      if (held_valid) begin
        check(tx_tvalid === 1'b1, "tx_tvalid fell before its beat was accepted");
        check(tx_tdata === held_data && tx_tlast === held_last, "tx_tdata changed before its beat was accepted");
      end
      held_valid <= tx_tvalid && !tx_tready_delayed;
      held_data <= tx_tdata;
      held_last <= tx_tlast;
      if (tx_tvalid === 1'b1 && !held_valid) begin
        if (beat_index == 0) begin
          section_time = tx_tdata;
          offered_count++;
          offer_time.push_back(tx_tdata);
          offer_air.push_back(air_time_pin);
          check(air_time_pin >= tx_tdata && air_time_pin <= tx_tdata + 5,
                $sformatf("section %0d offered at air time %0d", tx_tdata, air_time_pin));
        end
      end
      if (tx_tvalid === 1'b1 && tx_tready_delayed) begin
        check(tx_tdata === beat_value(section_time, beat_index), $sformatf("beat %0d data", beat_index));
        check(tx_tlast === (beat_index == bsr_pkg::SECTION_BEATS - 1), $sformatf("tlast on beat %0d", beat_index));
        beat_index = (beat_index == bsr_pkg::SECTION_BEATS - 1) ? 0 : beat_index + 1;
      end
      if (section_sent) sent_count++;
      if (egress_late) late_count++;
      if (queue_order) order_count++;
      if (queue_late) queue_late_count++;
      if (queue_overflow) overflow_count++;
    end
  end

  task automatic clear_queue_counts();
    offered_count = 0;
    sent_count = 0;
    late_count = 0;
    order_count = 0;
    queue_late_count = 0;
    overflow_count = 0;
    offer_time.delete();
    offer_air.delete();
    gap_count = 0;
    stall_count = 0;
    section_length.delete();
  endtask

  // ---------------------------------------------------------------------
  // Tests

  task automatic power_up();
    rst_core_pin_n = 1'b0;
    rst_cfg_pin_n = 1'b0;
    repeat (30) @(posedge core_clk);
    repeat (3) @(posedge cfg_clk);
    rst_core_pin_n = 1'b1;
    rst_cfg_pin_n = 1'b1;
    check(!$isunknown({reg_ack, access_valid, cb_we, codebook_pending, average_reset}), "register controls known after reset");
    check(!$isunknown({rb_start, bank_drop, start, missing, stale_dropped, ahead_dropped}), "aligner controls known after reset");
    check(!$isunknown({tx_tvalid, tx_tlast, section_ready, read_request, section_release, section_committed}), "queue controls known after reset");
  endtask

  task automatic test_register_port();
    logic [31:0] value;
    int cycles;
    $display("register port: first access after reset, reset values");

    // Request in the first cycle after the register port reset ends
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h000;
    @(posedge cfg_clk);
    reg_access(1'b0, 12'h000, 32'd0, value, cycles);
    check(value === 32'h4253_5201, "ID after reset");
    reg_expect(12'h001, 32'hF, "ENABLE reset");
    reg_expect(12'h004, 32'h0800, "TIMEOUT reset");
    reg_expect(12'h005, 32'h0040, "GUARD reset");
    reg_expect(12'h006, 32'h0010_0000, "HORIZON reset");
    reg_expect(12'h008, 32'hB, "STATUS");
    reg_expect(12'h0FF, 32'h0, "unlisted address");

    $display("register port: writes and access time");
    reg_access(1'b1, 12'h002, 32'hFFFF_FFF5, value, cycles);
    $display("  write took %0d register cycles", cycles);
    reg_expect(12'h002, 32'h5, "SCALE write");
    reg_write(12'h003, 32'h7);
    reg_expect(12'h003, 32'h7, "AVERAGE_WEIGHT write");
    reg_write(12'h006, 32'hDEAD_BEEF);
    reg_expect(12'h006, 32'hDEAD_BEEF, "HORIZON write");
    reg_write(12'h000, 32'h0);
    reg_expect(12'h000, 32'h4253_5201, "ID ignores writes");
    reg_write(12'h010, 32'h1234);
    reg_expect(12'h010, 32'h0, "RB_STARTED ignores writes");
    reg_expect(12'h007, 32'h0, "COMMAND reads 0");
  endtask

  task automatic test_core_reset_during_request();
    logic [31:0] value;
    int cycles;
    $display("register port: core reset during a request, access right after");
    fork
      reg_access(1'b1, 12'h005, 32'h0000_0123, value, cycles);
      begin
        repeat (2) @(posedge cfg_clk);
        rst_core_pin_n = 1'b0;
        repeat (40) @(posedge core_clk);
        rst_core_pin_n = 1'b1;
      end
    join
    check(cycles > 10, "write completed only after the core reset");
    reg_expect(12'h005, 32'h0000_0123, "write re-issued after the core reset");

    // Request in the first cycle after the core reset ends
    rst_core_pin_n = 1'b0;
    repeat (40) @(posedge core_clk);
    rst_core_pin_n = 1'b1;
    @(posedge cfg_clk);
    reg_access(1'b0, 12'h005, 32'd0, value, cycles);
    check(value === 32'h0040, "GUARD back to its reset value, read right after the core reset");
  endtask

  task automatic test_cfg_reset_during_request();
    logic [31:0] value;
    int cycles;
    $display("register port: register port reset during a request, access right after");
    @(posedge cfg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 12'h004;
    reg_wdata = 32'h0000_0321;
    @(posedge cfg_clk);
    rst_cfg_pin_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    check(reg_ack === 1'b0, "reg_ack low in register port reset");
    reg_req = 1'b0;
    repeat (2) @(posedge cfg_clk);
    rst_cfg_pin_n = 1'b1;
    reg_access(1'b0, 12'h000, 32'd0, value, cycles);
    check(value === 32'h4253_5201, "ID read right after the register port reset");
    reg_write(12'h004, 32'h0000_0200);
    reg_expect(12'h004, 32'h0000_0200, "write after the register port reset");
  endtask

  task automatic test_counters();
    logic [31:0] value;
    int cycles;
    $display("registers: counter clear against increment, saturation");
    event_pulse = 1'b1;
    fork
      reg_write(12'h007, 32'h1);
      begin
        @(posedge core_clk iff u_registers.counter_clear === 1'b1);
        #1;
        check(u_registers.saturated_count[0] == 16'd0, "clear wins over a same-cycle increment");
      end
    join
    repeat (70000) @(posedge core_clk);
    reg_access(1'b0, 12'h024, 32'd0, value, cycles);
    check(value === 32'h0000_FFFF, $sformatf("SATURATED 0 stops at 65535, read %0d", value));
    event_pulse = 1'b0;
    reg_write(12'h007, 32'h1);
    reg_expect(12'h024, 32'h0, "SATURATED 0 cleared");
    @(posedge core_clk);
    malformed_tb = 4'b0100;
    repeat (5) @(posedge core_clk);
    malformed_tb = 4'b0000;
    reg_expect(12'h022, 32'd5, "MALFORMED 2 counts");
    reg_expect(12'h021, 32'd0, "MALFORMED 1 untouched");
  endtask

  task automatic test_codebook();
    int waited;
    bit written;
    $display("registers: a high-half codebook write is answered once its word is written");
    codebook_window_tb = 1'b0;
    reg_write(12'h6A4, 32'h1111_2222);
    written = 1'b0;
    fork
      begin
        reg_write(12'h6A5, 32'h3333_4444);
        check(written, "high half answered only after its word was issued");
      end
      begin
        repeat (200) @(posedge core_clk);
        check(codebook_pending === 1'b1, "codebook write pending");
        check(cb_we === 4'd0, "no codebook write while the window is shut");
        check(reg_ack === 1'b0, "high half unanswered while the codebook write waits");
        codebook_window_tb = 1'b1;
        waited = 0;
        while (cb_we == 4'd0 && waited < 10) begin
          @(posedge core_clk);
          waited++;
        end
        check(cb_we === 4'b0100, "cb_we to partition 2 only");
        check(cb_addr === 7'h52 && cb_wdata === 64'h3333_4444_1111_2222, "codebook address and word");
        written = 1'b1;
      end
    join
    reg_expect(12'h001, 32'hF, "access after the codebook write");
  endtask

  task automatic test_alignment();
    $display("aligner: equal tags start together");
    clear_alignment_counts();
    enable_tb = 4'hF;
    for (int n = 0; n < 4; n++) offer_list[n].push_back(make_tag(64'd5000, 5'd1));
    wait_starts(1, 100);
    check(count_start == 1 && started[0] == 1 && started[3] == 1, "all four started");
    check(start_tag == make_tag(64'd5000, 5'd1), "start tag");

    $display("aligner: stale and equal banks dropped");
    offer_list[1].push_back(make_tag(64'd5000, 5'd1));
    offer_list[2].push_back(make_tag(64'd4000, 5'd9));
    offer_list[3].push_back(make_tag(64'd5000, 5'd0));
    wait_core(40);
    check(count_stale[1] == 1 && count_stale[2] == 1 && count_stale[3] == 1, "stale drops counted");
    check(count_start == 1, "no start from stale banks");

    $display("aligner: oldest tag starts, newer banks kept and counted missing");
    clear_alignment_counts();
    offer_list[0].push_back(make_tag(64'd6000, 5'd2));
    offer_list[1].push_back(make_tag(64'd6000, 5'd2));
    offer_list[2].push_back(make_tag(64'd6000, 5'd2));
    offer_list[3].push_back(make_tag(64'd6000, 5'd3));
    offer_list[0].push_back(make_tag(64'd6000, 5'd3));
    offer_list[1].push_back(make_tag(64'd6000, 5'd3));
    offer_list[2].push_back(make_tag(64'd6000, 5'd3));
    wait_starts(2, 3 * bsr_pkg::RB_CYCLES);
    check(count_start == 2, $sformatf("two starts, saw %0d", count_start));
    check(started[3] == 1 && count_missing[3] == 1 && count_missing[0] == 0, "partition 3 missing from the first start only");
    check(start_tag == make_tag(64'd6000, 5'd3) && start_missing == 4'b0000, "second start whole");

    $display("aligner: ahead of the air time");
    clear_alignment_counts();
    offer_list[0].push_back(make_tag(air_time_pin + 64'd200000, 5'd4));
    offer_list[1].push_back(make_tag(64'd10, 5'd4));
    wait_core(40);
    check(count_ahead[0] == 1 && count_stale[1] == 1, $sformatf("ahead drop %0d, stale %0d", count_ahead[0], count_stale[1]));
    check(count_ahead[1] == 0, "stale bank not counted ahead");

    $display("aligner: time-out starts without the slow partitions");
    clear_alignment_counts();
    wait_spacing();
    offer_list[2].push_back(make_tag(64'd7000, 5'd5));
    wait_core(timeout_tb - 20);
    check(count_start == 0, "no start before the time-out");
    wait_core(40);
    check(count_start == 1 && started[2] == 1, "start after the time-out");
    check(count_missing[0] == 1 && count_missing[1] == 1 && count_missing[3] == 1 && count_missing[2] == 0, "missing after time-out");
    check(start_missing == 4'b1011, "rb_missing after time-out");

    $display("aligner: partition not taking part, codebook write holds the start");
    clear_alignment_counts();
    enable_tb = 4'b1110;
    codebook_pending_tb = 1'b1;
    wait_spacing();
    for (int n = 1; n < 4; n++) offer_list[n].push_back(make_tag(64'd8000, 5'd6));
    offer_list[0].push_back(make_tag(64'd8000, 5'd6));
    wait_core(200);
    check(count_start == 0, "no start while a codebook write is pending");
    check(dropped[0] == 1 && count_stale[0] == 0 && count_ahead[0] == 0, "bank of a partition not taking part returned uncounted");
    codebook_pending_tb = 1'b0;
    wait_core(20);
    check(count_start == 1 && start_missing == 4'b0001 && count_missing[0] == 0, "start without partition 0, not counted missing");
    enable_tb = 4'hF;
    wait_core(bsr_pkg::RB_CYCLES + 40);
    check(codebook_window === 1'b1, "codebook window open after the RB");
  endtask

  task automatic test_release();
    logic [63:0] base;
    $display("queue and egress: release at T + 3");
    clear_queue_counts();
    tx_tready = 1'b1;
    base = air_time_pin + 64'd200;
    send_section(base);
    wait_core(300);
    check(offered_count == 1 && sent_count == 1, "section sent");
    check(offer_air.size() == 1 && offer_air[0] == base + 3, "offered at T + 3");
    check(section_length.size() == 1 && section_length[0] == bsr_pkg::SECTION_BEATS,
          $sformatf("section took %0d cycles with tx_tready high", section_length.size() ? section_length[0] : 0));

    $display("queue and egress: queued at T - 8");
    clear_queue_counts();
    guard_tb = 16'd0;
    base = air_time_pin + 64'd25;
    send_section(base);
    $display("  last word taken at T - %0d", base - air_time_pin);
    wait_core(100);
    check(offer_air.size() == 1 && offer_air[0] == base + 3, $sformatf("queued at T - 8, offered at T%0d", offer_air.size() ? offer_air[0] - base : 999));
    guard_tb = 16'd64;

    $display("queue and egress: out of order and late sections");
    clear_queue_counts();
    base = air_time_pin + 64'd400;
    send_section(base);
    send_section(base - 64'd1);
    send_section(base + 64'd31);
    send_section(air_time_pin + 64'd10);
    send_section(base + 64'd32);
    wait_core(600);
    check(order_count == 2, $sformatf("QUEUE_ORDER events %0d, expected 2", order_count));
    check(queue_late_count == 1, $sformatf("QUEUE_LATE events %0d, expected 1", queue_late_count));
    check(sent_count == 2 && late_count == 0, "both queued sections sent");
    check(offer_air.size() == 2 && offer_air[0] == base + 3, "first at T + 3");
    check(offer_air.size() == 2 && offer_air[1] == base + 32 + 3, "second, 32 counts later, at T + 3");
    check(gap_count == 0, $sformatf("%0d cycles without a beat inside a section", gap_count));

    $display("queue and egress: back-pressure drops the next head");
    clear_queue_counts();
    base = air_time_pin + 64'd300;
    send_section(base);
    send_section(base + 64'd40);
    send_section(base + 64'd2000);
    wait_until_air(base + 4);
    tx_tready = 1'b0;
    wait_core(100);
    check(tx_tvalid === 1'b1, "section held under back-pressure");
    tx_tready = 1'b1;
    wait_core(3000);
    check(sent_count == 2 && late_count == 1, $sformatf("sent %0d, late %0d", sent_count, late_count));
    check(gap_count == 0, $sformatf("%0d cycles without a beat inside a section", gap_count));

    $display("queue and egress: next head at the edge of its window");
    begin
      int sent_at_edge = 0;
      int dropped_at_edge = 0;
      for (int stall = 0; stall < 9; stall++) begin
        clear_queue_counts();
        base = air_time_pin + 64'd200;
        send_section(base);
        send_section(base + 64'd33);
        wait_until_air(base + 10);
        tx_tready = 1'b0;
        wait_core(stall);
        tx_tready = 1'b1;
        wait_core(150);
        check(sent_count + late_count == 2, "both sections sent or dropped");
        if (offer_air.size() == 2 && offer_air[1] == base + 33 + 5) sent_at_edge++;
        if (late_count == 1) dropped_at_edge++;
      end
      check(sent_at_edge != 0 && dropped_at_edge != 0, "window edge reached from both sides");
    end

    $display("queue and egress: random back-pressure");
    clear_queue_counts();
    base = air_time_pin + 64'd300;
    fork
      for (int k = 0; k < 6; k++) send_section(base + 64'(k * 100));
      repeat (1200) begin
        @(posedge core_clk);
        tx_tready = ($urandom_range(0, 3) != 0);
      end
    join
    tx_tready = 1'b1;
    wait_core(200);
    check(sent_count + late_count == 6, "every section sent or dropped as late");
    check(gap_count == 0, $sformatf("%0d cycles without a beat inside a section", gap_count));
    begin
      int total = 0;
      foreach (section_length[k]) total += section_length[k];
      check(total == section_length.size() * bsr_pkg::SECTION_BEATS + stall_count,
            $sformatf("%0d section cycles for %0d sections and %0d stalls", total, section_length.size(), stall_count));
    end

    $display("queue and egress: tx_tready toggling every cycle");
    clear_queue_counts();
    base = air_time_pin + 64'd200;
    send_section(base);
    send_section(base + 64'd100);
    wait_until_air(base);
    repeat (300) begin
      @(posedge core_clk);
      tx_tready = !tx_tready;
    end
    tx_tready = 1'b1;
    wait_core(100);
    check(sent_count == 2 && late_count == 0, $sformatf("sent %0d, late %0d", sent_count, late_count));
    check(gap_count == 0, $sformatf("%0d cycles without a beat inside a section", gap_count));

    $display("queue and egress: core reset while sending");
    clear_queue_counts();
    base = air_time_pin + 64'd100;
    send_section(base);
    send_section(base + 64'd500);
    wait_until_air(base + 10);
    tx_tready = 1'b0;
    rst_core_pin_n = 1'b0;
    wait_core(20);
    check(tx_tvalid === 1'b0, "tx_tvalid falls in core reset");
    rst_core_pin_n = 1'b1;
    tx_tready = 1'b1;
    wait_core(40);
    clear_queue_counts();
    base = air_time_pin + 64'd100;
    send_section(base);
    send_section(base - 64'd50);
    wait_core(200);
    check(sent_count == 1 && order_count == 1 && queue_late_count == 0, "queue works again after the core reset");

    $display("queue and egress: overflow");
    clear_queue_counts();
    base = air_time_pin + 64'd100000;
    for (int k = 0; k < 35; k++) send_section(base + 64'(k * 100));
    wait_core(20);
    check(overflow_count == 1, $sformatf("QUEUE_OVERFLOW events %0d, expected 1", overflow_count));
  endtask

  task automatic wait_until_air(input logic [63:0] value);
    while (air_time_pin < value) @(posedge core_clk);
  endtask

  initial begin
    enable_tb = 4'hF;
    for (int n = 0; n < 4; n++) last_command[n] = -100;
    $display("top control testbench");
    power_up();
    test_register_port();
    test_core_reset_during_request();
    test_cfg_reset_during_request();
    test_counters();
    test_codebook();
    test_alignment();
    test_release();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("top control testbench failed");
    end
    $finish;
  end

endmodule
