// Beam power averaging
module power_avg
  import bsr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [3:0]         average_weight,
  input  logic               average_reset,

  // beam values
  input  logic               sample_valid,
  input  logic [4:0]         sample_beam,
  input  logic [$clog2(MAC_COLUMNS)-1:0] sample_lane,
  input  logic [3:0]         sample_sc,
  input  logic signed [15:0] sample_real,
  input  logic signed [15:0] sample_imag,
  input  logic               sample_srs,
  input  logic [4:0]         sample_rb,

  // updated averages, one beam a candidate
  output logic               candidate_valid,
  output logic [31:0]        candidate_value,
  output logic [4:0]         candidate_beam,
  output logic               candidate_last,
  output logic               pass_restart,
  input  logic               list_written
);

  localparam int LANE_BITS = $clog2(MAC_COLUMNS);

  // power memory words
  localparam int POWER_LANES = 128 / 32;
  localparam int WORDS = BEAMS / POWER_LANES;
  localparam int WORD_BITS = $clog2(WORDS);

  // Words from SCRATCH_BASE on hold the raw powers of the last two SRS
  // resource blocks. The averages are written only after all 32 powers are
  // known, so that an AVERAGE_RESET during the update can restart it from
  // the raw powers alone.
  localparam logic [7:0] SCRATCH_BASE = 8'(RBS_PER_SYMBOL * WORDS);

  logic stream_clk;

  // magnitudes
  logic               m_valid;
  logic [LANE_BITS-1:0] m_lane;
  logic [4:0]         m_beam;
  logic               m_first;
  logic               m_final;
  logic [4:0]         m_rb;
  logic [15:0]        m_real;
  logic [15:0]        m_imag;

  // squares, partial products
  logic               q0_valid;
  logic [LANE_BITS-1:0] q0_lane;
  logic [4:0]         q0_beam;
  logic               q0_first;
  logic               q0_final;
  logic [4:0]         q0_rb;
  logic [3:0][19:0]   q0_real_part;
  logic [3:0][19:0]   q0_imag_part;

  // squares
  logic               q1_valid;
  logic [LANE_BITS-1:0] q1_lane;
  logic [4:0]         q1_beam;
  logic               q1_first;
  logic               q1_final;
  logic [4:0]         q1_rb;
  logic [30:0]        q1_real_square;
  logic [30:0]        q1_imag_square;

  // power of one subcarrier
  logic               q2_valid;
  logic [LANE_BITS-1:0] q2_lane;
  logic [4:0]         q2_beam;
  logic               q2_first;
  logic               q2_final;
  logic [4:0]         q2_rb;
  logic [31:0]        q2_power;

  // accumulators
  logic               q3_valid;
  logic [LANE_BITS-1:0] q3_lane;
  logic [4:0]         q3_beam;
  logic               q3_final;
  logic [4:0]         q3_rb;
  logic [MAC_COLUMNS-1:0][34:0] accumulator;
  logic [34:0]        running_sum;
  logic [34:0]        finished_sum;

  // rounded powers, one memory word
  logic               final_valid;
  logic [4:0]         final_beam;
  logic [4:0]         final_rb;
  logic [34:0]        final_sum;
  logic [32:0]        final_rounded;
  logic [31:0]        final_power;
  logic               word_done;
  logic [POWER_LANES-2:0][31:0] word_power;
  logic [POWER_LANES-1:0][31:0] scratch_word;
  logic               scratch_pending;
  logic [WORD_BITS-1:0] scratch_index;
  logic [4:0]         scratch_rb;
  logic               scratch_region;
  logic               scratch_grant;

  // update pass
  logic               pass_pending;
  logic [4:0]         pending_rb;
  logic               pending_region;
  logic               pass_busy;
  logic               pass_running;
  logic [4:0]         pass_rb;
  logic               pass_region;
  logic [WORD_BITS-1:0] pass_word;
  logic [3:0]         pass_step;
  logic               use_average;
  logic               restart;
  logic               pass_port;
  logic [3:0][31:0]   raw_word;
  logic [3:0][31:0]   average_word;
  logic [3:0][31:0]   result_word;
  logic               lane_step;
  logic               shift_step;
  logic               result_step;
  logic signed [32:0] difference;
  logic [3:0]         weight_held;
  logic [31:0]        shifted;
  logic [31:0]        lane_power;
  logic [31:0]        lane_average;
  logic [31:0]        blended;
  logic [31:0]        result;

  // power memory
  logic               ram_enable;
  logic               ram_write;
  logic [7:0]         ram_address;
  logic [127:0]       ram_write_data;
  logic [127:0]       ram_read_data;
  logic               capture_raw;
  logic               capture_average;

  // averages present
  logic [RBS_PER_SYMBOL-1:0] average_valid;

  // Gate the square pipeline outside SRS occasions
  bsr_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      ((sample_valid && sample_srs) || m_valid || q0_valid || q1_valid || q2_valid || q3_valid || final_valid),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      q0_valid <= 1'b0;
      q1_valid <= 1'b0;
      q2_valid <= 1'b0;
      q3_valid <= 1'b0;
      final_valid <= 1'b0;
    end else begin
      m_valid <= sample_valid && sample_srs;
      q0_valid <= m_valid;
      q1_valid <= q0_valid;
      q2_valid <= q1_valid;
      q3_valid <= q2_valid;
      final_valid <= q3_valid && q3_final;
    end
  end

  // Take magnitudes, 32768 still fits in 16 bits
  always_ff @(posedge stream_clk) begin
    m_lane <= sample_lane;
    m_beam <= sample_beam;
    m_first <= sample_sc == 4'd0;
    m_final <= sample_sc == 4'(SUBCARRIERS - 1);
    m_rb <= sample_rb;
    m_real <= sample_real[15] ? 16'(-sample_real) : sample_real;
    m_imag <= sample_imag[15] ? 16'(-sample_imag) : sample_imag;
  end

  // Split each square into four 16 x 4 products
  always_ff @(posedge stream_clk) begin
    q0_lane <= m_lane;
    q0_beam <= m_beam;
    q0_first <= m_first;
    q0_final <= m_final;
    q0_rb <= m_rb;
    for (int i = 0; i < 4; i++) begin
      q0_real_part[i] <= m_real * m_real[4*i +: 4];
      q0_imag_part[i] <= m_imag * m_imag[4*i +: 4];
    end
  end

  // Join the products
  always_ff @(posedge stream_clk) begin
    q1_lane <= q0_lane;
    q1_beam <= q0_beam;
    q1_first <= q0_first;
    q1_final <= q0_final;
    q1_rb <= q0_rb;
    q1_real_square <= 31'(32'(q0_real_part[0]) + 32'({q0_real_part[1], 4'd0}) + 32'({q0_real_part[2], 8'd0}) + {q0_real_part[3], 12'd0});
    q1_imag_square <= 31'(32'(q0_imag_part[0]) + 32'({q0_imag_part[1], 4'd0}) + 32'({q0_imag_part[2], 8'd0}) + {q0_imag_part[3], 12'd0});
  end

  // Add I and Q
  always_ff @(posedge stream_clk) begin
    q2_lane <= q1_lane;
    q2_beam <= q1_beam;
    q2_first <= q1_first;
    q2_final <= q1_final;
    q2_rb <= q1_rb;
    q2_power <= 32'(q1_real_square) + 32'(q1_imag_square);
  end

  // Select the lanes by compare, so that no index passes the last column
  always_comb begin
    running_sum = '0;
    finished_sum = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (q2_lane == LANE_BITS'(c)) begin
        running_sum = accumulator[c];
      end
      if (q3_lane == LANE_BITS'(c)) begin
        finished_sum = accumulator[c];
      end
    end
  end

  // Accumulate twelve subcarriers, each lane behind its own gate
  always_ff @(posedge stream_clk) begin
    q3_lane <= q2_lane;
    q3_beam <= q2_beam;
    q3_final <= q2_final;
    q3_rb <= q2_rb;
  end

  for (genvar lane = 0; lane < MAC_COLUMNS; lane++) begin : g_accumulator
    logic sum_clk;

    bsr_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (q2_valid && q2_lane == LANE_BITS'(lane)),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      accumulator[lane] <= (q2_first ? 35'd0 : running_sum) + 35'(q2_power);
    end
  end

  // Take the finished sum of one beam
  always_ff @(posedge stream_clk) begin
    final_beam <= q3_beam;
    final_rb <= q3_rb;
    final_sum <= finished_sum;
  end

  // Round to 32 bits with saturation
  assign final_rounded = 33'((36'(final_sum) + 36'd4) >> 3);
  assign final_power = final_rounded[32] ? 32'hffff_ffff : final_rounded[31:0];

  // Beams finish in order, so a word is complete with its last lane
  assign word_done = final_valid && final_beam[1:0] == 2'(POWER_LANES - 1);

  // Collect the powers of one memory word, each lane behind its own gate
  for (genvar lane = 0; lane < POWER_LANES - 1; lane++) begin : g_word_power
    logic power_clk;

    bsr_clock_gate u_power_gate (
      .clk         (clk),
      .enable      (final_valid && !word_done && final_beam[1:0] == 2'(lane)),
      .test_enable (scan_en),
      .gated_clk   (power_clk)
    );

    always_ff @(posedge power_clk) begin
      word_power[lane] <= final_power;
    end
  end

  // Gate the complete word between words
  logic word_clk;

  bsr_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_done),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  if (POWER_LANES % MAC_COLUMNS == 0) begin : g_word_direct
    logic [31:0] last_power;

    // Groups end on word boundaries, so the collection holds still until the
    // scratch write
    always_ff @(posedge word_clk) begin
      last_power <= final_power;
    end

    assign scratch_word = {last_power, word_power};
  end else begin : g_word_held
    // Hold the complete word apart. The next group's powers overwrite the
    // collection in the next cycle, and the scratch write can wait up to
    // three cycles for the update pass.
    always_ff @(posedge word_clk) begin
      scratch_word <= {final_power, word_power};
    end
  end

  // Queue the word for the scratch write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_pending <= 1'b0;
      scratch_region <= 1'b0;
      pass_pending <= 1'b0;
    end else begin
      if (word_done) begin
        scratch_pending <= 1'b1;
        scratch_index <= final_beam[4:2];
        scratch_rb <= final_rb;
      end else if (scratch_grant) begin
        scratch_pending <= 1'b0;
      end
      if (scratch_grant && scratch_index == WORD_BITS'(WORDS - 1)) begin
        scratch_region <= !scratch_region;
        pass_pending <= 1'b1;
        pending_rb <= scratch_rb;
        pending_region <= scratch_region;
      end else if (!pass_busy) begin
        pass_pending <= 1'b0;
      end
    end
  end

  // Sequence the update pass, 16 steps a memory word:
  // step 0 reads the raw powers, step 1 the old averages, steps 4 to 12
  // run the four lanes through the blend and step 13 writes the averages.
  // Restart only a pass that blends with old averages. A pass that already
  // uses the new powers alone gives what the reset asks for, and restarting
  // it again on every reset would hold back the sections behind it.
  assign restart = average_reset && pass_busy && use_average;
  assign pass_restart = restart;
  assign pass_port = pass_running && (pass_step == 4'd0 || pass_step == 4'd1 || pass_step == 4'd13);
  assign scratch_grant = scratch_pending && !pass_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_busy <= 1'b0;
      pass_running <= 1'b0;
      pass_word <= '0;
      pass_step <= '0;
      average_valid <= '0;
    end else begin
      if (restart) begin
        pass_running <= 1'b1;
        pass_word <= '0;
        pass_step <= '0;
        use_average <= 1'b0;
      end else if (pass_pending && !pass_busy) begin
        pass_busy <= 1'b1;
        pass_running <= 1'b1;
        pass_word <= '0;
        pass_step <= '0;
        pass_rb <= pending_rb;
        pass_region <= pending_region;
        use_average <= (pending_rb < 5'(RBS_PER_SYMBOL)) && average_valid[pending_rb] && !average_reset;
      end else if (pass_running) begin
        pass_step <= pass_step + 4'd1;
        if (pass_step == 4'd15) begin
          pass_word <= pass_word + WORD_BITS'(1);
          if (pass_word == WORD_BITS'(WORDS - 1)) begin
            pass_running <= 1'b0;
          end
        end
      end else if (pass_busy && list_written) begin
        pass_busy <= 1'b0;
      end

      // Reset wins over a commit in the same cycle
      if (average_reset) begin
        average_valid <= '0;
      end else if (pass_busy && !pass_running && list_written && pass_rb < 5'(RBS_PER_SYMBOL)) begin
        average_valid[pass_rb] <= 1'b1;
      end
    end
  end

  // Drive the power memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      capture_raw <= 1'b0;
      capture_average <= 1'b0;
    end else begin
      ram_enable <= pass_port || scratch_grant;
      ram_write <= (pass_port && pass_step == 4'd13) || scratch_grant;
      capture_raw <= pass_running && pass_step == 4'd1;
      capture_average <= pass_running && pass_step == 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_port) begin
      case (pass_step)
        4'd0: ram_address <= SCRATCH_BASE + 8'({pass_region, pass_word});
        default: ram_address <= 8'({pass_rb, pass_word});
      endcase
      ram_write_data <= result_word;
    end else if (scratch_grant) begin
      ram_address <= SCRATCH_BASE + 8'({scratch_region, scratch_index});
      ram_write_data <= scratch_word;
    end
  end

  bsr_ram_256x128 u_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Capture raw powers and old averages, and shift them a lane a step
  logic raw_clk;
  logic average_clk;

  bsr_clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (capture_raw || lane_step),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  bsr_clock_gate u_average_gate (
    .clk         (clk),
    .enable      (capture_average || lane_step),
    .test_enable (scan_en),
    .gated_clk   (average_clk)
  );

  always_ff @(posedge raw_clk) begin
    if (capture_raw) begin
      raw_word <= ram_read_data;
    end else begin
      raw_word <= raw_word >> 32;
    end
  end

  always_ff @(posedge average_clk) begin
    if (capture_average) begin
      average_word <= ram_read_data;
    end else begin
      average_word <= average_word >> 32;
    end
  end

  // Register the static weight beside its shifter
  always_ff @(posedge clk) begin
    weight_held <= average_weight;
  end

  // Blend one lane every other step
  assign lane_step = pass_running && pass_step >= 4'd4 && pass_step <= 4'd10 && !pass_step[0];
  assign shift_step = pass_running && pass_step >= 4'd5 && pass_step <= 4'd11 && pass_step[0];
  assign result_step = pass_running && pass_step >= 4'd6 && pass_step <= 4'd12 && !pass_step[0];

  // Gate each step of the blend
  logic blend_clk;
  logic shift_clk;
  logic result_clk;

  bsr_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (lane_step),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  bsr_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_step),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  bsr_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_step),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge blend_clk) begin
    difference <= $signed({1'b0, raw_word[0]}) - $signed({1'b0, average_word[0]});
    lane_power <= raw_word[0];
    lane_average <= average_word[0];
  end

  always_ff @(posedge shift_clk) begin
    shifted <= 32'(difference >>> weight_held);
  end

  // The blend lies between the old average and the new power, so 32 bits hold it
  assign blended = lane_average + shifted;
  assign result = use_average ? blended : lane_power;

  always_ff @(posedge result_clk) begin
    result_word <= {result, result_word[3:1]};
  end

  // Offer each new average to the beam selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= result_step && !restart;
    end
  end

  always_ff @(posedge result_clk) begin
    candidate_value <= result;
    candidate_beam <= {pass_word, 2'(pass_step[3:1] - 3'd3)};
    candidate_last <= pass_word == WORD_BITS'(WORDS - 1) && pass_step == 4'd12;
  end

endmodule
