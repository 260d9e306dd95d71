// Fronthaul ingress
module ingress
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ready_clear_n,
  input  logic        scan_en,

  // fronthaul stream
  input  logic [63:0] rx_tdata,
  input  logic        rx_tvalid,
  input  logic        rx_tlast,
  output logic        rx_tready,

  // bank state from the handshake
  input  logic        link_up,
  input  logic [1:0]  bank_free,

  // grid bank write
  output logic [1:0]  write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,

  // bank tag and hand-over
  output logic        tag_time_write,
  output logic        tag_field_write,
  output logic        tag_bank,
  output logic [63:0] tag_data,
  output logic        pass,
  output logic        pass_bank,

  // error events
  output logic        malformed,
  output logic        saturated
);

  localparam int LAST_BEAT = PACKET_BEATS - 1;
  localparam int LAST_WORD = ANTENNAS * SUBCARRIERS / 2 - 1;
  localparam int STAGE_NIBBLES = 32;
  localparam int BEAT_NIBBLES = 16;
  localparam int WORD_NIBBLES = 9;
  localparam int FIRST_WORD_NIBBLES = 11;

  logic accept;

  // framing state
  logic [5:0]  beat_count;
  logic        discarding;
  logic        packet_open;

  // input register
  logic        beat_valid;
  logic        beat_last;
  logic [5:0]  beat_index;
  logic [63:0] beat_data;

  // packet state
  logic        bad_index;
  logic        fill_bank;
  logic [5:0]  fill;
  logic [6:0]  word_count;
  logic [2:0]  word_slot;
  logic        last_word;
  logic        packet_full;

  // staging and write datapath
  logic         datapath_clk;
  logic [127:0] stage;
  logic [3:0]   exponent;

  assign accept = rx_tvalid & rx_tready;

  // Register each beat with its place in the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept & ~discarding;
    end
  end

  always_ff @(posedge clk) begin
    beat_last <= rx_tlast;
    beat_index <= beat_count;
    beat_data <= rx_tdata;
  end

  // Classify the registered beat
  logic header_time;
  logic header_field;
  logic payload;
  logic drop;
  logic append;
  logic finish;

  assign header_time = beat_valid & (beat_index == 6'd0);
  assign header_field = beat_valid & (beat_index == 6'd1);
  assign payload = beat_valid & (beat_index > 6'd1);

  always_comb begin
    drop = 1'b0;
    if (beat_valid) begin
      if (beat_index == 6'(LAST_BEAT)) begin
        drop = ~beat_last | bad_index;
      end else begin
        drop = beat_last;
      end
    end
  end

  assign append = payload & ~bad_index & ~drop;
  assign pass = packet_full & link_up;
  assign pass_bank = fill_bank;
  assign finish = drop | pass;

  // Check the header fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_index <= 1'b0;
    end else if (header_field) begin
      bad_index <= (beat_data[4:0] > 5'(RBS_PER_SYMBOL - 1)) | (beat_data[11:8] > 4'd13);
    end
  end

  assign tag_time_write = header_time;
  assign tag_field_write = header_field;
  assign tag_bank = fill_bank;
  assign tag_data = beat_data;

  // Take one grid word from the staging when it holds a whole one. Whether
  // it does is decided a cycle ahead from the next fill, because the
  // decision steers every bit of the staging.
  logic       first_of_antenna;
  logic [5:0] need;
  logic       consume;
  logic [5:0] remain;
  logic [5:0] fill_next;
  logic [2:0] word_slot_next;
  logic [5:0] need_next;

  assign need = first_of_antenna ? 6'(FIRST_WORD_NIBBLES) : 6'(WORD_NIBBLES);
  assign remain = consume ? fill - need : fill;
  assign need_next = (word_slot_next == 3'd0) ? 6'(FIRST_WORD_NIBBLES) : 6'(WORD_NIBBLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume <= 1'b0;
      first_of_antenna <= 1'b1;
    end else begin
      consume <= fill_next >= need_next;
      first_of_antenna <= word_slot_next == 3'd0;
    end
  end

  always_comb begin
    if (drop) begin
      fill_next = '0;
    end else if (append) begin
      fill_next = remain + 6'(BEAT_NIBBLES);
    end else begin
      fill_next = remain;
    end
  end

  always_comb begin
    word_slot_next = word_slot;
    if (finish) begin
      word_slot_next = '0;
    end else if (consume) begin
      word_slot_next = (word_slot == 3'd5) ? 3'd0 : word_slot + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      word_slot <= '0;
      word_count <= '0;
      last_word <= 1'b0;
      packet_full <= 1'b0;
    end else begin
      fill <= fill_next;
      word_slot <= word_slot_next;
      last_word <= consume & (word_count == 7'(LAST_WORD));
      if (finish) begin
        word_count <= '0;
      end else if (consume) begin
        word_count <= word_count + 7'd1;
      end
      if (finish) begin
        packet_full <= 1'b0;
      end else if (last_word) begin
        packet_full <= 1'b1;
      end
    end
  end

  // Write the word into the bank being filled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= consume & ~fill_bank;
      write_enable[1] <= consume & fill_bank;
    end
  end

  // Gate the staging and write registers while no payload is in flight,
  // and open the gate in reset to clear the staging
  bsr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (beat_valid | (fill != 6'd0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Put the beat into stream order, first bit of the first byte on top
  logic [63:0] stream;

  for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_stream
    assign stream[63 - 8 * byte_index -: 8] = beat_data[8 * byte_index +: 8];
  end

  // Drop the consumed nibbles and append the beat behind the remainder. The
  // staging holds zeros behind its fill, so the two can be joined by an OR.
  // The beat is placed behind the fill first, which is registered, and then
  // moved up by the word taken, to keep the shift amount off the long path.
  logic [127:0] shifted;
  logic [171:0] placed;
  logic [127:0] moved;
  logic [127:0] stage_next;

  always_comb begin
    if (!consume) begin
      shifted = stage;
      moved = placed[171:44];
    end else if (first_of_antenna) begin
      shifted = stage << (4 * FIRST_WORD_NIBBLES);
      moved = placed[171 - 4 * FIRST_WORD_NIBBLES -: 128];
    end else begin
      shifted = stage << (4 * WORD_NIBBLES);
      moved = placed[171 - 4 * WORD_NIBBLES -: 128];
    end
  end

  // A beat is appended only while the fill is 27 nibbles or less
  assign placed = {stream, 108'd0} >> {fill, 2'b00};

  always_comb begin
    if (!rst_n || drop) begin
      stage_next = '0;
    end else if (append) begin
      stage_next = shifted | moved;
    end else begin
      stage_next = shifted;
    end
  end

  // Decompress the word at the head of the staging
  logic [3:0]  word_exponent;
  logic [35:0] mantissas;
  logic [63:0] word;

  assign word_exponent = first_of_antenna ? stage[123:120] : exponent;
  assign mantissas = first_of_antenna ? stage[119:84] : stage[127:92];

  decompress u_decompress (
    .mantissas (mantissas),
    .exponent  (word_exponent),
    .word      (word)
  );

  always_ff @(posedge datapath_clk) begin
    stage <= stage_next;
    write_address <= word_count;
    write_data <= word;
    if (consume & first_of_antenna) begin
      exponent <= word_exponent;
    end
  end

  // Flag malformed packets and saturated antennas
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
      saturated <= 1'b0;
    end else begin
      malformed <= drop;
      saturated <= consume & first_of_antenna & (word_exponent > 4'd7);
    end
  end

  // Track the framing of accepted beats
  logic [5:0] beat_count_next;
  logic       discarding_next;
  logic       packet_open_next;
  logic       packet_start;

  assign packet_start = accept & ~discarding & (beat_count == 6'd0);

  always_comb begin
    beat_count_next = beat_count;
    discarding_next = discarding;
    if (accept) begin
      if (discarding) begin
        discarding_next = ~rx_tlast;
      end else if (beat_count == 6'(LAST_BEAT)) begin
        beat_count_next = '0;
        discarding_next = ~rx_tlast;
      end else if (rx_tlast) begin
        beat_count_next = '0;
      end else begin
        beat_count_next = beat_count + 6'd1;
      end
    end
  end

  assign packet_open_next = (packet_open & ~finish) | packet_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      discarding <= 1'b0;
      packet_open <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discarding <= discarding_next;
      packet_open <= packet_open_next;
    end
  end

  // Choose a free bank between packets
  logic fill_bank_next;

  always_comb begin
    fill_bank_next = fill_bank;
    if (!packet_open && !bank_free[fill_bank]) begin
      fill_bank_next = ~fill_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
    end else begin
      fill_bank <= fill_bank_next;
    end
  end

  // Check that a payload beat accepted next cycle will fit. The staging
  // takes the beat now in the input register first, and at least one word
  // leaves the staging on each of the next two cycles if it holds one.
  logic [5:0] leave_next;
  logic [5:0] fill_after;
  logic [5:0] leave_after;
  logic       payload_accept;
  logic       room;

  assign payload_accept = accept & ~discarding & (beat_count > 6'd1);
  assign leave_next = (fill_next >= need_next) ? need_next : 6'd0;
  assign fill_after = fill_next - leave_next + (payload_accept ? 6'(BEAT_NIBBLES) : 6'd0);
  assign leave_after = (fill_after >= 6'(FIRST_WORD_NIBBLES)) ? 6'(WORD_NIBBLES) : 6'd0;
  assign room = (fill_after - leave_after) <= 6'(STAGE_NIBBLES - BEAT_NIBBLES);

  // Decide the ready for the next cycle
  logic ready_next;

  always_comb begin
    if (!rst_n || !link_up) begin
      ready_next = 1'b0;
    end else if (discarding_next) begin
      ready_next = 1'b1;
    end else if (beat_count_next == 6'd0) begin
      ready_next = ~packet_open & ~packet_open_next & bank_free[fill_bank_next];
    end else if (beat_count_next == 6'd1) begin
      ready_next = 1'b1;
    end else begin
      ready_next = room;
    end
  end

  // Clear the ready at once on the raw port reset, so that no beat is taken
  // while the port logic is held in reset. A core reset lowers it through
  // link_up on a port edge instead.
  always_ff @(posedge clk or negedge ready_clear_n) begin
    if (!ready_clear_n) begin
      rx_tready <= 1'b0;
    end else begin
      rx_tready <= ready_next;
    end
  end

endmodule
