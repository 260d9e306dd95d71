// MAC column
module mac_column
  import bsr_pkg::*;
(
  input  logic                                clk,
  input  logic signed [SAMPLE_WIDTH-1:0]      sample_real,
  input  logic signed [SAMPLE_WIDTH-1:0]      sample_imag,
  input  logic signed [WEIGHT_WIDTH-1:0]      weight_real,
  input  logic signed [WEIGHT_WIDTH-1:0]      weight_imag,
  input  logic                                clear,
  output logic signed [ACCUMULATOR_WIDTH-1:0] sum_real,
  output logic signed [ACCUMULATOR_WIDTH-1:0] sum_imag
);

  localparam int BYTE = 8;
  localparam int HIGH_WIDTH = SAMPLE_WIDTH - BYTE + WEIGHT_WIDTH;
  localparam int LOW_WIDTH = BYTE + 1 + WEIGHT_WIDTH;
  localparam int FULL_WIDTH = SAMPLE_WIDTH + WEIGHT_WIDTH + 2;
  localparam int ROUND_SHIFT = FULL_WIDTH - PRODUCT_WIDTH;
  localparam logic signed [FULL_WIDTH-1:0] HALF = FULL_WIDTH'(2 ** (ROUND_SHIFT - 1));

  logic signed [SAMPLE_WIDTH-BYTE-1:0] real_high;
  logic signed [SAMPLE_WIDTH-BYTE-1:0] imag_high;
  logic signed [BYTE:0]                real_low;
  logic signed [BYTE:0]                imag_low;

  logic signed [HIGH_WIDTH-1:0] real_high_by_real;
  logic signed [HIGH_WIDTH-1:0] imag_high_by_imag;
  logic signed [HIGH_WIDTH-1:0] imag_high_by_real;
  logic signed [HIGH_WIDTH-1:0] real_high_by_imag;
  logic signed [LOW_WIDTH-1:0]  real_low_by_real;
  logic signed [LOW_WIDTH-1:0]  imag_low_by_imag;
  logic signed [LOW_WIDTH-1:0]  imag_low_by_real;
  logic signed [LOW_WIDTH-1:0]  real_low_by_imag;

  // The rounded-off low bits are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [FULL_WIDTH-1:0] full_real;
  logic signed [FULL_WIDTH-1:0] full_imag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic signed [PRODUCT_WIDTH-1:0] product_real;
  logic signed [PRODUCT_WIDTH-1:0] product_imag;

  logic signed [ACCUMULATOR_WIDTH-1:0] addend_real;
  logic signed [ACCUMULATOR_WIDTH-1:0] addend_imag;

  // Split the samples into a signed high byte and an unsigned low byte. Whole
  // 16 x 8 products missed the period at SS, so the multiply stage forms 8 x 8
  // products and the rounding stage adds them up.
  assign real_high = sample_real[SAMPLE_WIDTH-1:BYTE];
  assign imag_high = sample_imag[SAMPLE_WIDTH-1:BYTE];
  assign real_low = {1'b0, sample_real[BYTE-1:0]};
  assign imag_low = {1'b0, sample_imag[BYTE-1:0]};

  // Multiply each byte by the weight
  always_ff @(posedge clk) begin
    real_high_by_real <= real_high * weight_real;
    imag_high_by_imag <= imag_high * weight_imag;
    imag_high_by_real <= imag_high * weight_real;
    real_high_by_imag <= real_high * weight_imag;
    real_low_by_real <= real_low * weight_real;
    imag_low_by_imag <= imag_low * weight_imag;
    imag_low_by_real <= imag_low * weight_real;
    real_low_by_imag <= real_low * weight_imag;
  end

  // Join the bytes, conjugate and round to PRODUCT_WIDTH bits
  assign full_real = (FULL_WIDTH'(real_high_by_real) <<< BYTE) + (FULL_WIDTH'(imag_high_by_imag) <<< BYTE)
                     + FULL_WIDTH'(real_low_by_real) + FULL_WIDTH'(imag_low_by_imag) + HALF;
  assign full_imag = (FULL_WIDTH'(imag_high_by_real) <<< BYTE) - (FULL_WIDTH'(real_high_by_imag) <<< BYTE)
                     + FULL_WIDTH'(imag_low_by_real) - FULL_WIDTH'(real_low_by_imag) + HALF;

  always_ff @(posedge clk) begin
    product_real <= full_real[FULL_WIDTH-1:ROUND_SHIFT];
    product_imag <= full_imag[FULL_WIDTH-1:ROUND_SHIFT];
  end

  // Accumulate the antennas
  assign addend_real = ACCUMULATOR_WIDTH'(product_real);
  assign addend_imag = ACCUMULATOR_WIDTH'(product_imag);

  always_ff @(posedge clk) begin
    sum_real <= clear ? addend_real : sum_real + addend_real;
    sum_imag <= clear ? addend_imag : sum_imag + addend_imag;
  end

endmodule
