// Egress at air time
module egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [63:0]  air_time,

  // section queue
  input  logic         section_committed,
  output logic         section_release,
  output logic         read_request,
  output logic [8:0]   read_address,
  output logic [1:0]   read_tag,
  input  logic         read_valid,
  input  logic [1:0]   read_valid_tag,
  input  logic [127:0] read_data,

  // stream out
  output logic [63:0]  tx_tdata,
  output logic         tx_tvalid,
  output logic         tx_tlast,
  input  logic         tx_tready,

  // counter events
  output logic         egress_late,
  output logic         section_sent
);

  localparam logic [8:0] SECTION_SIZE = 9'(bsr_pkg::SECTION_WORDS);
  localparam logic [3:0] LAST_WORD = 4'(bsr_pkg::SECTION_WORDS - 1);
  localparam logic [4:0] LAST_BEAT = 5'(bsr_pkg::SECTION_BEATS - 1);
  localparam logic [1:0] TAG_STREAM = 2'd0;
  localparam logic [1:0] TAG_HEAD_0 = 2'd1;
  localparam logic [1:0] TAG_HEAD_1 = 2'd2;
  localparam int FIFO_DEPTH = 4;

  logic [5:0]   available;
  logic [8:0]   head_base;
  logic [1:0]   head_requested;
  logic [1:0]   head_loaded;
  logic [1:0][127:0] head_word;
  logic [63:0]  head_time_plus_3;
  logic         flags_valid;
  logic [3:0]   due_above;
  logic [3:0]   due_equal;
  logic [3:0]   late_above;
  logic [3:0]   late_equal;
  logic         due;
  logic         late;

  logic         sending;
  logic [8:0]   send_base;
  logic [3:0]   stream_index;
  logic [2:0]   in_flight;
  logic [4:0]   next_beat;
  logic [63:0]  high_half;

  logic [FIFO_DEPTH-1:0][127:0] fifo;
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [2:0]   fifo_count;

  logic [5:0]   finished_front;
  logic [5:0]   finished_back;

  logic         done;
  logic         out_free;
  logic [3:0]   valid_copy;
  logic [3:0]   load_part;
  logic         beat_valid;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         skid_valid;
  logic [63:0]  skid_data;
  logic         skid_last;
  logic         launch;
  logic         drop;
  logic         take;
  logic         stream_return;
  logic         word_ready;
  logic [127:0] word_out;
  logic         load_odd;
  logic         load_even;
  logic         pop;
  logic         push;
  logic         issue_stream;
  logic         issue_head;
  logic         release_now;

  // ---------------------------------------------------------------------
  // Head section

  // Launch only into an empty output stage. Waiting for the last beat's
  // acceptance to be registered keeps tx_tready off the launch logic, at the
  // cost of one idle cycle between sections.
  assign drop = flags_valid && late;
  assign launch = flags_valid && due && !late && !sending;
  assign take = launch || drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      available <= '0;
    end else begin
      available <= available + 6'(section_committed) - 6'(take);
    end
  end

  // Gate the head pointer between takes
  logic head_base_clk;

  bsr_clock_gate u_head_base_gate (
    .clk         (clk),
    .enable      (!rst_n || take),
    .test_enable (scan_en),
    .gated_clk   (head_base_clk)
  );

  always_ff @(posedge head_base_clk) begin
    if (!rst_n) begin
      head_base <= '0;
    end else begin
      head_base <= (head_base + SECTION_SIZE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_requested <= '0;
      head_loaded <= '0;
      flags_valid <= 1'b0;
    end else if (take) begin
      head_requested <= '0;
      head_loaded <= '0;
      flags_valid <= 1'b0;
    end else begin
      if (issue_head) begin
        head_requested <= head_requested | (head_requested[0] ? 2'b10 : 2'b01);
      end
      if (read_valid && read_valid_tag == TAG_HEAD_0) begin
        head_loaded[0] <= 1'b1;
      end
      if (read_valid && read_valid_tag == TAG_HEAD_1) begin
        head_loaded[1] <= 1'b1;
      end
      flags_valid <= (head_loaded == 2'b11);
    end
  end

  // Gate each head word outside its own read return
  for (genvar index = 0; index < 2; index++) begin : g_head_word
    logic word_clk;

    bsr_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (read_valid && read_valid_tag == (index == 0 ? TAG_HEAD_0 : TAG_HEAD_1)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      head_word[index] <= read_data;
    end
  end

  // Compare the air time with T and T + 3 in the cycle before the launch,
  // so that an idle egress offers at T + 3 and never after T + 5. Each
  // compare is registered in 16-bit parts and joined after the registers,
  // which shortens the path without adding a cycle.
  always_ff @(posedge clk) begin
    head_time_plus_3 <= head_word[0][63:0] + 64'd3;
    for (int k = 0; k < 4; k++) begin
      due_above[k] <= (air_time[16*k +: 16] > head_word[0][16*k +: 16]);
      due_equal[k] <= (air_time[16*k +: 16] == head_word[0][16*k +: 16]);
      late_above[k] <= (air_time[16*k +: 16] > head_time_plus_3[16*k +: 16]);
      late_equal[k] <= (air_time[16*k +: 16] == head_time_plus_3[16*k +: 16]);
    end
  end

  // Join the parts, least significant first
  always_comb begin
    due = 1'b1;
    late = 1'b1;
    for (int k = 0; k < 4; k++) begin
      due = due_above[k] || (due_equal[k] && due);
      late = late_above[k] || (late_equal[k] && late);
    end
  end

  // ---------------------------------------------------------------------
  // Read requests

  // Request the third word in the launch cycle itself, or beat 4 would wait
  // a cycle for it. The word buffer is empty at every launch.
  assign issue_stream = launch || (sending && (stream_index <= LAST_WORD) && ((3'(fifo_count) + in_flight) < 3'(FIFO_DEPTH)));
  assign issue_head = !issue_stream && !take && (available != 6'd0) && (head_requested != 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else begin
      read_request <= issue_stream || issue_head;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      read_address <= head_base + 9'd2;
      read_tag <= TAG_STREAM;
    end else if (issue_stream) begin
      read_address <= send_base + 9'(stream_index);
      read_tag <= TAG_STREAM;
    end else begin
      read_address <= head_base + 9'(head_requested[0]);
      read_tag <= head_requested[0] ? TAG_HEAD_1 : TAG_HEAD_0;
    end
  end

  assign stream_return = read_valid && read_valid_tag == TAG_STREAM;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue_stream) - 3'(stream_return);
    end
  end

  // ---------------------------------------------------------------------
  // Word buffer

  assign word_ready = (fifo_count != 3'd0) || stream_return;
  assign word_out = (fifo_count != 3'd0) ? fifo[fifo_read] : read_data;
  assign push = launch || (stream_return && !(pop && fifo_count == 3'd0));

  // Gate each buffer entry outside its own pushes
  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clk;

    bsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && fifo_write == 2'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo[entry] <= launch ? head_word[1] : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 1'b1;
      end
      if (pop && fifo_count != 3'd0) begin
        fifo_read <= fifo_read + 1'b1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop && fifo_count != 3'd0);
    end
  end

  // ---------------------------------------------------------------------
  // Next beat

  // The skid register stands for tx_tready here
  assign load_odd = sending && next_beat[0] && (next_beat <= LAST_BEAT) && !skid_valid;
  assign load_even = sending && !next_beat[0] && (next_beat <= LAST_BEAT) && word_ready && !skid_valid;
  assign pop = load_even;

  assign beat_valid = launch || load_odd || load_even;
  assign beat_last = !launch && (next_beat == LAST_BEAT);

  always_comb begin
    if (launch) begin
      beat_data = head_word[0][63:0];
    end else if (load_odd) begin
      beat_data = high_half;
    end else begin
      beat_data = word_out[63:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      next_beat <= '0;
    end else begin
      if (launch) begin
        sending <= 1'b1;
      end else if (done) begin
        sending <= 1'b0;
      end
      if (launch) begin
        next_beat <= 5'd1;
      end else if (load_odd || load_even) begin
        next_beat <= next_beat + 1'b1;
      end
    end
  end

  logic high_half_clk;

  bsr_clock_gate u_high_half_gate (
    .clk         (clk),
    .enable      (launch || load_even),
    .test_enable (scan_en),
    .gated_clk   (high_half_clk)
  );

  always_ff @(posedge high_half_clk) begin
    if (launch) begin
      high_half <= head_word[0][127:64];
    end else begin
      high_half <= word_out[127:64];
    end
  end

  // ---------------------------------------------------------------------
  // Output and skid registers

  // Drive the stream from registers and hold a second beat in the skid
  // register, so that tx_tready reaches only the output enables, the valid
  // flags and the section flags.
  assign out_free = !tx_tvalid || tx_tready;
  assign done = tx_tvalid && tx_tready && tx_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid <= 1'b0;
      tx_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      tx_tvalid <= skid_valid || beat_valid;
      tx_tlast <= skid_valid ? skid_last : beat_last;
      skid_valid <= 1'b0;
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Split the tx_tdata enables over four copies of tx_tvalid, so that each
  // net from tx_tready drives 16 bits. The copies always equal tx_tvalid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_copy <= '0;
    end else if (out_free) begin
      valid_copy <= {4{skid_valid || beat_valid}};
    end
  end

  // Gate the data registers while no beat waits. The load enables stay
  // behind the output gate, so that the late tx_tready reaches no gate.
  logic output_clk;
  logic skid_clk;

  bsr_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (skid_valid || beat_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  for (genvar part = 0; part < 4; part++) begin : g_output
    assign load_part[part] = (!valid_copy[part] || tx_tready) && (skid_valid || beat_valid);

    always_ff @(posedge output_clk) begin
      if (load_part[part]) begin
        tx_tdata[16*part +: 16] <= skid_valid ? skid_data[16*part +: 16] : beat_data[16*part +: 16];
      end
    end
  end

  // Catch each new beat while the skid register is empty
  bsr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid && beat_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_last <= beat_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_index <= '0;
    end else if (launch) begin
      stream_index <= 4'd3;
    end else if (issue_stream) begin
      stream_index <= stream_index + 1'b1;
    end
  end

  logic send_base_clk;

  bsr_clock_gate u_send_base_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (send_base_clk)
  );

  always_ff @(posedge send_base_clk) begin
    send_base <= head_base;
  end

  // ---------------------------------------------------------------------
  // Release in queue order

  // A head dropped behind the section being sent is released only after
  // that section, because the queue frees words from its oldest end. The
  // section counts as finished a cycle after its last beat is taken, on
  // section_sent, so that tx_tready stays off these counters.
  assign release_now = (finished_front != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished_front <= '0;
      finished_back <= '0;
      section_release <= 1'b0;
    end else begin
      section_release <= release_now;
      if (section_sent) begin
        finished_front <= finished_front + 6'd1 + finished_back + 6'(drop) - 6'(release_now);
        finished_back <= '0;
      end else begin
        finished_front <= finished_front + 6'(drop && !sending) - 6'(release_now);
        finished_back <= finished_back + 6'(drop && sending);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_late <= 1'b0;
      section_sent <= 1'b0;
    end else begin
      egress_late <= drop;
      section_sent <= done;
    end
  end

endmodule
