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

  localparam int COLUMN_BITS = MAC_COLUMNS > 1 ? $clog2(MAC_COLUMNS) : 1;
  localparam int SUM_WIDTH = 2 * ACCUMULATOR_WIDTH;

  logic [COLUMN_BITS-1:0] column;
  logic                   last_group;
  logic                   data_clk;

  logic [SUM_WIDTH-1:0] held [MAC_COLUMNS-1];

  // Step through the columns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
      psum_beam <= '0;
      psum_sc <= '0;
      psum_last <= 1'b0;
      column <= '0;
      sending <= 1'b0;
      last_group <= 1'b0;
    end else if (load) begin
      psum_valid <= 1'b1;
      psum_beam <= 5'(group * MAC_COLUMNS);
      psum_sc <= subcarrier;
      psum_last <= final_group && MAC_COLUMNS == 1;
      column <= '0;
      sending <= MAC_COLUMNS > 1;
      last_group <= final_group;
    end else if (sending) begin
      psum_valid <= 1'b1;
      psum_beam <= psum_beam + 5'd1;
      psum_last <= last_group && column == COLUMN_BITS'(MAC_COLUMNS - 2);
      column <= column + COLUMN_BITS'(1);
      sending <= column != COLUMN_BITS'(MAC_COLUMNS - 2);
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
      for (int index = 0; index < MAC_COLUMNS - 1; index++) begin
        held[index] <= column_sum[index + 1];
      end
    end else begin
      psum_data <= held[0];
      for (int index = 0; index < MAC_COLUMNS - 2; index++) begin
        held[index] <= held[index + 1];
      end
    end
  end

endmodule
