// Core-domain registers and counters
module bsr_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // access from the register port
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_stall,

  // settings
  output logic [3:0]  enable,
  output logic [3:0]  scale,
  output logic [3:0]  average_weight,
  output logic [15:0] timeout,
  output logic [15:0] guard,
  output logic [31:0] horizon,
  output logic        average_reset,
  input  logic [3:0]  port_up,

  // events
  input  logic [3:0]  malformed,
  input  logic [3:0]  saturated,
  input  logic [3:0]  missing,
  input  logic [3:0]  stale_dropped,
  input  logic [3:0]  ahead_dropped,
  input  logic        rb_started,
  input  logic [63:0] start_air_time,
  input  logic        queue_late,
  input  logic        queue_order,
  input  logic        queue_overflow,
  input  logic        egress_late,
  input  logic        section_sent,

  // codebook writes
  input  logic        codebook_window,
  output logic        codebook_pending,
  output logic [3:0]  cb_we,
  output logic [6:0]  cb_addr,
  output logic [63:0] cb_wdata
);

  localparam logic [31:0] BLOCK_ID = 32'h4253_5201;

  logic        write_strobe;
  logic        counter_clear;
  logic        codebook_select;
  logic [31:0] codebook_low;
  logic [1:0]  codebook_partition;
  logic [31:0] read_value;

  logic [31:0] rb_started_count;
  logic [31:0] sections_sent_count;
  logic        first_start_pending;
  logic [63:0] first_start;
  logic [63:0] last_start;
  logic [15:0] malformed_count [4];
  logic [15:0] saturated_count [4];
  logic [15:0] missing_count [4];
  logic [15:0] stale_count [4];
  logic [15:0] ahead_count [4];
  logic [15:0] queue_late_count;
  logic [15:0] queue_order_count;
  logic [15:0] queue_overflow_count;
  logic [15:0] egress_late_count;

  assign write_strobe = access_valid && access_write;
  assign codebook_select = (access_addr[11:10] == 2'b01);

  // Gate each group of settings outside reset and its own writes
  logic mode_clk;
  logic timeout_clk;
  logic guard_clk;
  logic horizon_clk;

  bsr_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && access_addr >= 12'h001 && access_addr <= 12'h003)),
    .test_enable (scan_en),
    .gated_clk   (mode_clk)
  );

  bsr_clock_gate u_timeout_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && access_addr == 12'h004)),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  bsr_clock_gate u_guard_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && access_addr == 12'h005)),
    .test_enable (scan_en),
    .gated_clk   (guard_clk)
  );

  bsr_clock_gate u_horizon_gate (
    .clk         (clk),
    .enable      (!rst_n || (write_strobe && access_addr == 12'h006)),
    .test_enable (scan_en),
    .gated_clk   (horizon_clk)
  );

  // Settings
  always_ff @(posedge mode_clk) begin
    if (!rst_n) begin
      enable <= 4'hF;
      scale <= '0;
      average_weight <= '0;
    end else begin
      case (access_addr)
        12'h001: enable <= access_wdata[3:0];
        12'h002: scale <= access_wdata[3:0];
        12'h003: average_weight <= access_wdata[3:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout <= 16'h0800;
    end else begin
      timeout <= access_wdata[15:0];
    end
  end

  always_ff @(posedge guard_clk) begin
    if (!rst_n) begin
      guard <= 16'h0040;
    end else begin
      guard <= access_wdata[15:0];
    end
  end

  always_ff @(posedge horizon_clk) begin
    if (!rst_n) begin
      horizon <= 32'h0010_0000;
    end else begin
      horizon <= access_wdata;
    end
  end

  // Command pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_clear <= 1'b0;
      average_reset <= 1'b0;
    end else begin
      counter_clear <= write_strobe && (access_addr == 12'h007) && access_wdata[0];
      average_reset <= write_strobe && (access_addr == 12'h007) && access_wdata[1];
    end
  end

  // Stage the codebook word, each half behind its own gate
  logic codebook_low_clk;
  logic codebook_high_clk;

  bsr_clock_gate u_codebook_low_gate (
    .clk         (clk),
    .enable      (write_strobe && codebook_select && !access_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (codebook_low_clk)
  );

  bsr_clock_gate u_codebook_high_gate (
    .clk         (clk),
    .enable      (write_strobe && codebook_select && access_addr[0]),
    .test_enable (scan_en),
    .gated_clk   (codebook_high_clk)
  );

  always_ff @(posedge codebook_low_clk) begin
    codebook_low <= access_wdata;
  end

  always_ff @(posedge codebook_high_clk) begin
    codebook_partition <= access_addr[9:8];
    cb_addr <= access_addr[7:1];
    cb_wdata <= {access_wdata, codebook_low};
  end

  // Issue the codebook write between resource blocks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codebook_pending <= 1'b0;
      cb_we <= '0;
    end else begin
      cb_we <= '0;
      if (write_strobe && codebook_select && access_addr[0]) begin
        codebook_pending <= 1'b1;
      end else if (codebook_pending && codebook_window) begin
        codebook_pending <= 1'b0;
        cb_we[codebook_partition] <= 1'b1;
      end
    end
  end

  // Hold further accesses while a codebook write waits, so that its data
  // cannot be overwritten. The register port holds them too, since the
  // access stays unanswered until the word is written.
  assign access_stall = codebook_pending;

  // Wrapping counters
  event_counter #(
    .WIDTH (32),
    .WRAP  (1'b1)
  ) u_rb_started (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (rb_started),
    .count     (rb_started_count)
  );

  event_counter #(
    .WIDTH (32),
    .WRAP  (1'b1)
  ) u_sections_sent (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (section_sent),
    .count     (sections_sent_count)
  );

  // Start times
  logic first_start_clk;
  logic last_start_clk;

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      first_start_pending <= 1'b1;
    end else if (rb_started) begin
      first_start_pending <= 1'b0;
    end
  end

  bsr_clock_gate u_first_start_gate (
    .clk         (clk),
    .enable      (!rst_n || counter_clear || (rb_started && first_start_pending)),
    .test_enable (scan_en),
    .gated_clk   (first_start_clk)
  );

  bsr_clock_gate u_last_start_gate (
    .clk         (clk),
    .enable      (!rst_n || counter_clear || rb_started),
    .test_enable (scan_en),
    .gated_clk   (last_start_clk)
  );

  always_ff @(posedge first_start_clk) begin
    if (!rst_n || counter_clear) begin
      first_start <= '0;
    end else begin
      first_start <= start_air_time;
    end
  end

  always_ff @(posedge last_start_clk) begin
    if (!rst_n || counter_clear) begin
      last_start <= '0;
    end else begin
      last_start <= start_air_time;
    end
  end

  // Per-partition counters
  for (genvar n = 0; n < 4; n++) begin : g_partition
    event_counter u_malformed (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (counter_clear),
      .increment (malformed[n]),
      .count     (malformed_count[n])
    );

    event_counter u_saturated (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (counter_clear),
      .increment (saturated[n]),
      .count     (saturated_count[n])
    );

    event_counter u_missing (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (counter_clear),
      .increment (missing[n]),
      .count     (missing_count[n])
    );

    event_counter u_stale (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (counter_clear),
      .increment (stale_dropped[n]),
      .count     (stale_count[n])
    );

    event_counter u_ahead (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .clear     (counter_clear),
      .increment (ahead_dropped[n]),
      .count     (ahead_count[n])
    );
  end

  // Queue and egress counters
  event_counter u_queue_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (queue_late),
    .count     (queue_late_count)
  );

  event_counter u_queue_order (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (queue_order),
    .count     (queue_order_count)
  );

  event_counter u_queue_overflow (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (queue_overflow),
    .count     (queue_overflow_count)
  );

  event_counter u_egress_late (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .clear     (counter_clear),
    .increment (egress_late),
    .count     (egress_late_count)
  );

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (access_addr)
      12'h000: read_value = BLOCK_ID;
      12'h001: read_value = {28'd0, enable};
      12'h002: read_value = {28'd0, scale};
      12'h003: read_value = {28'd0, average_weight};
      12'h004: read_value = {16'd0, timeout};
      12'h005: read_value = {16'd0, guard};
      12'h006: read_value = horizon;
      12'h008: read_value = {28'd0, port_up};
      12'h010: read_value = rb_started_count;
      12'h011: read_value = sections_sent_count;
      12'h012: read_value = first_start[31:0];
      12'h013: read_value = first_start[63:32];
      12'h014: read_value = last_start[31:0];
      12'h015: read_value = last_start[63:32];
      12'h034: read_value = {16'd0, queue_late_count};
      12'h035: read_value = {16'd0, queue_order_count};
      12'h036: read_value = {16'd0, queue_overflow_count};
      12'h037: read_value = {16'd0, egress_late_count};
      default: begin
        if (access_addr[11:4] == 8'h02 || access_addr[11:2] == 10'h00C) begin
          case (access_addr[4:2])
            3'b000: read_value = {16'd0, malformed_count[access_addr[1:0]]};
            3'b001: read_value = {16'd0, saturated_count[access_addr[1:0]]};
            3'b010: read_value = {16'd0, missing_count[access_addr[1:0]]};
            3'b011: read_value = {16'd0, stale_count[access_addr[1:0]]};
            3'b100: read_value = {16'd0, ahead_count[access_addr[1:0]]};
            default: read_value = '0;
          endcase
        end
      end
    endcase
  end

  // Answer an access in the cycle after it is served, but a high-half
  // codebook write only once its word is written. A core reset before then
  // leaves the request unanswered, and the register port repeats it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_valid && !(write_strobe && codebook_select && access_addr[0]))
                     || (codebook_pending && codebook_window);
    end
  end

  logic rdata_clk;

  bsr_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    access_rdata <= access_write ? 32'd0 : read_value;
  end

endmodule
