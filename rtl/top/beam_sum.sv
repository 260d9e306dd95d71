// Beam summation and beam banks
module beam_sum
  import bsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [3:0]                 scale,

  // resource block start
  input  logic                       rb_start,
  input  logic [TAG_WIDTH-1:0]       rb_tag,
  input  logic [PARTITIONS-1:0]      rb_missing,

  // partial sums
  input  logic [PARTITIONS-1:0]      psum_valid,
  input  logic [PARTITIONS-1:0][47:0] psum_data,
  input  logic [PARTITIONS-1:0][4:0] psum_beam,
  input  logic [PARTITIONS-1:0][3:0] psum_sc,
  input  logic [PARTITIONS-1:0]      psum_last,

  // beam values
  output logic                       sample_valid,
  output logic [4:0]                 sample_beam,
  output logic [$clog2(MAC_COLUMNS)-1:0] sample_lane,
  output logic [3:0]                 sample_sc,
  output logic signed [15:0]         sample_real,
  output logic signed [15:0]         sample_imag,
  output logic [TAG_WIDTH-1:0]       current_tag,
  output logic [PARTITIONS-1:0]      current_missing,

  // resource block written
  output logic                       rb_done,
  output logic                       rb_bank,

  // bank read port
  input  logic                       read_enable,
  input  logic                       read_bank,
  input  logic [7:0]                 read_address,
  output logic [63:0]                read_data
);

  localparam int LANE_BITS = $clog2(MAC_COLUMNS);

  logic data_clk;

  // input stage
  logic                               s0_valid;
  logic                               s0_first;
  logic                               s0_last;
  logic [4:0]                         s0_beam;
  logic [3:0]                         s0_sc;
  logic signed [23:0]                 s0_real [PARTITIONS];
  logic signed [23:0]                 s0_imag [PARTITIONS];

  // pair sums
  logic                s1_valid;
  logic                s1_first;
  logic                s1_last;
  logic [4:0]          s1_beam;
  logic [LANE_BITS-1:0] s1_lane;
  logic [3:0]          s1_sc;
  logic signed [24:0]  s1_real_low;
  logic signed [24:0]  s1_real_high;
  logic signed [24:0]  s1_imag_low;
  logic signed [24:0]  s1_imag_high;

  // full sum
  logic                s2_valid;
  logic                s2_first;
  logic                s2_last;
  logic [4:0]          s2_beam;
  logic [LANE_BITS-1:0] s2_lane;
  logic [3:0]          s2_sc;
  logic signed [25:0]  s2_real;
  logic signed [25:0]  s2_imag;

  // rounded sum
  logic                s3_valid;
  logic                s3_first;
  logic                s3_last;
  logic [4:0]          s3_beam;
  logic [LANE_BITS-1:0] s3_lane;
  logic [3:0]          s3_sc;
  logic signed [26:0]  s3_real;
  logic signed [26:0]  s3_imag;

  // scaled value
  logic                s4_first;
  logic                s4_last;

  // bank write
  logic [MAC_COLUMNS-1:0][31:0] even_value;
  logic [31:0]         even_selected;
  logic                write_bank;
  logic                next_bank;
  logic                write_now;
  logic [7:0]          write_address;
  logic [63:0]         ram_write_data;
  logic [1:0]          ram_enable;
  logic [1:0]          ram_write;
  logic [1:0][7:0]     ram_address;
  logic [1:0]          ram_read;
  logic [1:0]          read_capture;
  logic [1:0][63:0]    ram_read_data;
  logic [1:0][63:0]    bank_data;

  // resource block tag
  logic [TAG_WIDTH-1:0]  pending_tag;
  logic [PARTITIONS-1:0] pending_missing;

  logic                     any_valid;
  logic [4:0]               any_beam;
  logic [3:0]               any_sc;
  logic                     any_last;
  logic [3:0]               scale_held;
  logic signed [26:0]       rounding;
  logic [3:0]               s3_scale_real;
  logic [3:0]               s3_scale_imag;

  // Gate the datapath while no partial sum is in flight
  bsr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (any_valid || s0_valid || s1_valid || s2_valid || s3_valid || sample_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Merge the control fields of the running partitions
  always_comb begin
    any_valid = |psum_valid;
    any_beam = '0;
    any_sc = '0;
    any_last = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (psum_valid[p]) begin
        any_beam = any_beam | psum_beam[p];
        any_sc = any_sc | psum_sc[p];
        any_last = any_last | psum_last[p];
      end
    end
  end

  // Register the partials, zero for idle partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      s0_valid <= any_valid;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      sample_valid <= s3_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    s0_first <= (any_beam == 5'd0) && (any_sc == 4'd0);
    s0_last <= any_last;
    s0_beam <= any_beam;
    s0_sc <= any_sc;
    for (int p = 0; p < PARTITIONS; p++) begin
      s0_real[p] <= psum_valid[p] ? psum_data[p][23:0] : '0;
      s0_imag[p] <= psum_valid[p] ? psum_data[p][47:24] : '0;
    end
  end

  // Add partition pairs
  always_ff @(posedge data_clk) begin
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_beam <= s0_beam;
    s1_lane <= LANE_BITS'(s0_beam % 5'(MAC_COLUMNS));
    s1_sc <= s0_sc;
    s1_real_low <= 25'(s0_real[0]) + 25'(s0_real[1]);
    s1_real_high <= 25'(s0_real[2]) + 25'(s0_real[3]);
    s1_imag_low <= 25'(s0_imag[0]) + 25'(s0_imag[1]);
    s1_imag_high <= 25'(s0_imag[2]) + 25'(s0_imag[3]);
  end

  // Add the pairs
  always_ff @(posedge data_clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_beam <= s1_beam;
    s2_lane <= s1_lane;
    s2_sc <= s1_sc;
    s2_real <= 26'(s1_real_low) + 26'(s1_real_high);
    s2_imag <= 26'(s1_imag_low) + 26'(s1_imag_high);
  end

  // Register the scale and its rounding constant from one sample of SCALE
  always_ff @(posedge clk) begin
    scale_held <= scale;
    rounding <= (scale == 4'd0) ? 27'sd0 : 27'sd1 <<< (scale - 4'd1);
  end

  // Add the rounding constant, and carry the scale that gave it to the
  // shifter with the value, one copy for each shifter, because a copy drives
  // over 40 loads

  always_ff @(posedge data_clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_beam <= s2_beam;
    s3_lane <= s2_lane;
    s3_sc <= s2_sc;
    s3_real <= 27'(s2_real) + rounding;
    s3_imag <= 27'(s2_imag) + rounding;
    s3_scale_real <= scale_held;
    s3_scale_imag <= scale_held;
  end

  // Shift and saturate. The overflow test looks at the unshifted bits from
  // 15 + shift up, so that it runs beside the shifter instead of after it.
  function automatic logic signed [15:0] scale_value(logic signed [26:0] value, logic [3:0] shift);
    logic [15:0] shifted;
    logic [26:0] above;
    shifted = 16'(value >>> shift);
    for (int i = 0; i < 27; i++) begin
      above[i] = i >= 15 + int'(shift);
    end
    if (|((value ^ {27{value[26]}}) & above)) begin
      return value[26] ? -16'sh8000 : 16'sh7fff;
    end
    return shifted;
  endfunction

  always_ff @(posedge data_clk) begin
    s4_first <= s3_first;
    s4_last <= s3_last;
    sample_beam <= s3_beam;
    sample_lane <= s3_lane;
    sample_sc <= s3_sc;
    sample_real <= scale_value(s3_real, s3_scale_real);
    sample_imag <= scale_value(s3_imag, s3_scale_imag);
  end

  // Move the tag along with the first beam value
  logic pending_clk;
  logic current_clk;

  bsr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (rb_start),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  bsr_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (s3_valid && s3_first),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_tag <= rb_tag;
    pending_missing <= rb_missing;
  end

  always_ff @(posedge current_clk) begin
    current_tag <= pending_tag;
    current_missing <= pending_missing;
  end

  // Hold the even subcarrier of each beam in the group until the odd one,
  // each lane behind its own gate
  for (genvar lane = 0; lane < MAC_COLUMNS; lane++) begin : g_even
    logic even_clk;

    bsr_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (sample_valid && !sample_sc[0] && sample_lane == LANE_BITS'(lane)),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_value[lane] <= {sample_imag, sample_real};
    end
  end

  // Select the lane by compare, so that no index passes the last column
  always_comb begin
    even_selected = '0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (sample_lane == LANE_BITS'(c)) begin
        even_selected = even_value[c];
      end
    end
  end

  // Pick the bank, one a resource block in turn
  assign next_bank = (sample_valid && s4_first) ? !write_bank : write_bank;
  assign write_now = sample_valid && sample_sc[0];
  assign write_address = 8'(sample_beam) * 8'd6 + 8'(sample_sc[3:1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank <= 1'b1;
      rb_done <= 1'b0;
    end else begin
      write_bank <= next_bank;
      rb_done <= sample_valid && s4_last;
    end
  end

  assign rb_bank = write_bank;

  // Load the bank inputs, writes ahead of reads
  always_ff @(posedge data_clk) begin
    if (write_now) begin
      ram_write_data <= {sample_imag, sample_real, even_selected};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write <= '0;
      ram_read <= '0;
      read_capture <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_enable[b] <= (write_now && next_bank == 1'(b)) || (read_enable && read_bank == 1'(b));
        ram_write[b] <= write_now && next_bank == 1'(b);
        ram_read[b] <= read_enable && read_bank == 1'(b) && !(write_now && next_bank == 1'(b));
      end
      read_capture <= ram_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ram_address[b] <= (write_now && next_bank == 1'(b)) ? write_address : read_address;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    bsr_ram_256x64 u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (ram_enable[b]),
      .write      (ram_write[b]),
      .address    (ram_address[b]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[b])
    );

    // Gate each bank's read register outside its reads
    logic capture_clk;

    bsr_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_capture[b]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      bank_data[b] <= ram_read_data[b];
    end
  end

  assign read_data = bank_data[read_bank];

endmodule
