// Partial-sum serializer
module psum_out
  import bsr_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,

  // column results
  input  logic                                     load,
  input  logic [$clog2(BEAM_GROUPS)-1:0]           group,
  input  logic [3:0]                               subcarrier,
  input  logic                                     final_group,
  input  logic [MAC_COLUMNS-1:0][2*ACCUMULATOR_WIDTH-1:0] column_sum,

  // partial-sum port
  output logic                                     psum_valid,
  output logic [2*ACCUMULATOR_WIDTH-1:0]           psum_data,
  output logic [4:0]                               psum_beam,
  output logic [3:0]                               psum_sc,
  output logic                                     psum_last,
  output logic                                     sending
);

  localparam int COLUMN_BITS = $clog2(MAC_COLUMNS);
  localparam int SUM_WIDTH = 2 * ACCUMULATOR_WIDTH;
  localparam int LAST_GROUP_BEAMS = BEAMS - MAC_COLUMNS * (BEAM_GROUPS - 1);

  logic [COLUMN_BITS-1:0] remaining;
  logic                   final_held;
  logic                   short_group;
  logic                   data_clk;
  logic                   last_clk;

  logic [MAC_COLUMNS-2:0][SUM_WIDTH-1:0] held;

  // Send fewer beams from a short last group. Its idle columns are never sent.
  assign short_group = group == $bits(group)'(BEAM_GROUPS - 1);

  // Step through the group's beams
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_beam <= '0;
      psum_sc <= '0;
      psum_last <= 1'b0;
      remaining <= '0;
      sending <= 1'b0;
      final_held <= 1'b0;
    end else if (load) begin
      psum_valid <= 1'b1;
      psum_beam <= 5'(group * MAC_COLUMNS);
      psum_sc <= subcarrier;
      psum_last <= 1'b0;
      remaining <= short_group ? COLUMN_BITS'(LAST_GROUP_BEAMS - 1) : COLUMN_BITS'(MAC_COLUMNS - 1);
      sending <= 1'b1;
      final_held <= final_group;
    end else if (sending) begin
      psum_valid <= 1'b1;
      psum_beam <= psum_beam + 5'd1;
      psum_last <= final_held && remaining == COLUMN_BITS'(1);
      remaining <= remaining - COLUMN_BITS'(1);
      sending <= remaining != COLUMN_BITS'(1);
    end else begin
      psum_valid <= 1'b0;
      psum_last <= 1'b0;
    end
  end

  // Gate the data registers outside a serialization
  bsr_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load | sending),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Send column 0 at once and shift the others out behind it
  always_ff @(posedge data_clk) begin
    if (load) begin
      psum_data <= column_sum[0];
      for (int index = 0; index < MAC_COLUMNS - 2; index++) begin
        held[index] <= column_sum[index + 1];
      end
    end else begin
      psum_data <= held[0];
      for (int index = 0; index < MAC_COLUMNS - 2; index++) begin
        held[index] <= held[index + 1];
      end
    end
  end

  // Gate the last column's sum, which only loads
  bsr_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    held[MAC_COLUMNS-2] <= column_sum[MAC_COLUMNS-1];
  end

endmodule
