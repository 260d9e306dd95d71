// Beam recompression and section packing
module recompress
  import bsr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // section job
  input  logic                        job_valid,
  input  logic [TAG_WIDTH-1:0]        job_tag,
  input  logic [PARTITIONS-1:0]       job_missing,
  input  logic                        job_bank,
  input  logic [SELECTED_BEAMS*5-1:0] job_list,
  input  logic                        job_list_valid,

  // bank read port
  output logic                        read_enable,
  output logic                        read_bank,
  output logic [7:0]                  read_address,
  input  logic [63:0]                 read_data,

  // section words
  output logic                        section_valid,
  output logic [127:0]                section_data,
  output logic                        section_first,
  output logic                        section_last,
  input  logic                        section_ready
);

  localparam int RECORD_BITS = 8 + 2 * SUBCARRIERS * 9;
  localparam int CHUNKS = RECORD_BITS / 32;
  localparam int WORDS_PER_BEAM = SUBCARRIERS / 2;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    PACK,
    EMIT,
    DRAIN
  } phase_t;

  phase_t phase;

  logic                        work_enable;
  logic                        work_clk;
  logic                        busy;
  logic                        start;
  logic [SELECTED_BEAMS*5-1:0] beam_list;
  logic [2:0]                  entry;
  logic [4:0]                  beam;
  logic [2:0]                  issue_count;
  logic [2:0]                  arrival_count;
  logic [2:0]                  arriving;
  logic                        arrival;
  logic                        last_arrival;
  logic [2:0]                  chunk_count;
  logic [1:0]                  lane;
  logic                        out_free;
  logic                        emit;

  // exponent search and bit stream
  logic                        pack_arrival;
  logic [6:0]                  magnitude_bits;
  logic [6:0]                  word_bits;
  logic [2:0]                  exponent;
  logic [RECORD_BITS-1:0]      record;
  logic [RECORD_BITS-1:0]      record_shifted;
  logic [35:0]                 segment;
  logic [31:0]                 chunk;
  logic [95:0]                 assembly;
  logic [63:0]                 header_beat;

  // Gate the packing datapath between sections
  assign work_enable = busy || job_valid;

  bsr_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  assign start = job_valid && !busy;
  assign beam = beam_list[5*entry +: 5];
  assign read_enable = (phase == SCAN || phase == PACK) && issue_count < 3'(WORDS_PER_BEAM);
  assign read_address = 8'(beam) * 8'(WORDS_PER_BEAM) + 8'(issue_count);
  assign arrival = arriving[2];
  assign last_arrival = arrival && arrival_count == 3'(WORDS_PER_BEAM - 1);
  assign out_free = !section_valid || section_ready;
  assign emit = phase == EMIT && (lane != 2'd3 || out_free);
  assign pack_arrival = phase == PACK && arrival;

  // Mark the magnitude bits that a mantissa can't hold
  function automatic logic [6:0] fit_bits(logic [63:0] word);
    logic [6:0] bits;
    bits = '0;
    for (int v = 0; v < 4; v++) begin
      bits = bits | (word[16*v+8 +: 7] ^ {7{word[16*v+15]}});
    end
    return bits;
  endfunction

  function automatic logic [2:0] exponent_of(logic [6:0] bits);
    for (int e = 6; e >= 0; e--) begin
      if (bits[e]) begin
        return 3'(e + 1);
      end
    end
    return 3'd0;
  endfunction

  function automatic logic [8:0] mantissa(logic signed [15:0] value, logic [2:0] shift);
    return 9'(value >>> shift);
  endfunction

  assign word_bits = fit_bits(read_data);

  // Order one word as I(k), Q(k), I(k+1), Q(k+1), first value on top
  assign segment = {
    mantissa(read_data[15:0], exponent),
    mantissa(read_data[31:16], exponent),
    mantissa(read_data[47:32], exponent),
    mantissa(read_data[63:48], exponent)
  };

  // Reverse the bytes so that the first record byte lands in bits 7:0
  assign chunk = {
    record[RECORD_BITS-25 -: 8],
    record[RECORD_BITS-17 -: 8],
    record[RECORD_BITS-9 -: 8],
    record[RECORD_BITS-1 -: 8]
  };

  assign header_beat = {job_list, 4'd0, job_missing, 2'd0, job_list_valid, job_tag[9], job_tag[8:5], 3'd0, job_tag[4:0]};

  // Sequence the beams of one section
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= IDLE;
      arriving <= '0;
      section_valid <= 1'b0;
      section_first <= 1'b0;
      section_last <= 1'b0;
    end else begin
      arriving <= {arriving[1:0], read_enable};

      if (start) begin
        busy <= 1'b1;
        phase <= SCAN;
        entry <= '0;
        issue_count <= '0;
        arrival_count <= '0;
        read_bank <= job_bank;
      end

      if (read_enable) begin
        issue_count <= issue_count + 3'd1;
      end
      if (arrival) begin
        arrival_count <= last_arrival ? 3'd0 : arrival_count + 3'd1;
      end

      case (phase)
        SCAN: begin
          if (last_arrival) begin
            phase <= PACK;
            issue_count <= '0;
          end
        end

        PACK: begin
          if (last_arrival) begin
            phase <= EMIT;
            chunk_count <= '0;
          end
        end

        EMIT: begin
          if (emit) begin
            chunk_count <= chunk_count + 3'd1;
            if (chunk_count == 3'(CHUNKS - 1)) begin
              if (entry == 3'(SELECTED_BEAMS - 1)) begin
                phase <= DRAIN;
              end else begin
                entry <= entry + 3'd1;
                issue_count <= '0;
                phase <= SCAN;
              end
            end
          end
        end

        DRAIN: begin
          if (section_valid && section_ready && section_last) begin
            busy <= 1'b0;
            phase <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // Output word, header first
      if (start) begin
        section_valid <= 1'b1;
        section_first <= 1'b1;
        section_last <= 1'b0;
      end else if (emit && lane == 2'd3) begin
        section_valid <= 1'b1;
        section_first <= 1'b0;
        section_last <= entry == 3'(SELECTED_BEAMS - 1) && chunk_count == 3'(CHUNKS - 1);
      end else if (section_ready) begin
        section_valid <= 1'b0;
      end
    end
  end

  // Take the beam list at the start
  logic list_clk;

  bsr_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    beam_list <= job_list;
  end

  // Search the exponent over the six words of a beam
  always_ff @(posedge work_clk) begin
    if (phase == SCAN && arrival) begin
      magnitude_bits <= (arrival_count == 3'd0) ? word_bits : magnitude_bits | word_bits;
      if (last_arrival) begin
        exponent <= exponent_of(magnitude_bits | word_bits);
      end
    end
  end

  // Build the beam record, exponent byte then 24 mantissas. The byte and
  // each slot have their own gate, which opens for their own load and for
  // every shift.
  assign record_shifted = record << 32;

  logic head_clk;

  bsr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (work_enable && ((pack_arrival && arrival_count == 3'd0) || emit)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pack_arrival) begin
      record[RECORD_BITS-1 -: 8] <= {5'd0, exponent};
    end else begin
      record[RECORD_BITS-1 -: 8] <= record_shifted[RECORD_BITS-1 -: 8];
    end
  end

  for (genvar slot = 0; slot < WORDS_PER_BEAM; slot++) begin : g_slot
    logic slot_clk;

    bsr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (work_enable && ((pack_arrival && arrival_count == 3'(slot)) || emit)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (pack_arrival) begin
        record[RECORD_BITS-9 - 36*slot -: 36] <= segment;
      end else begin
        record[RECORD_BITS-9 - 36*slot -: 36] <= record_shifted[RECORD_BITS-9 - 36*slot -: 36];
      end
    end
  end

  // Collect four chunks a word, each chunk and the word behind its own gate
  always_ff @(posedge work_clk) begin
    if (start) begin
      lane <= '0;
    end else if (emit) begin
      lane <= lane + 2'd1;
    end
  end

  for (genvar part = 0; part < 3; part++) begin : g_assembly
    logic part_clk;

    bsr_clock_gate u_part_gate (
      .clk         (clk),
      .enable      (work_enable && !start && emit && lane == 2'(part)),
      .test_enable (scan_en),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      assembly[32*part +: 32] <= chunk;
    end
  end

  logic word_clk;

  bsr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (start || (work_enable && emit && lane == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start) begin
      section_data <= {header_beat, job_tag[TAG_WIDTH-1:10]};
    end else begin
      section_data <= {chunk, assembly};
    end
  end

endmodule
