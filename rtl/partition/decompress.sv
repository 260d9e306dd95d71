// Grid word decompression
module decompress
  import bsr_pkg::*;
(
  input  logic [35:0] mantissas,
  input  logic [3:0]  exponent,
  output logic [63:0] word
);

  // Take the mantissas in stream order I(k), Q(k), I(k+1), Q(k+1)
  logic [3:0][8:0] stream;

  assign stream[0] = mantissas[35:27];
  assign stream[1] = mantissas[26:18];
  assign stream[2] = mantissas[17:9];
  assign stream[3] = mantissas[8:0];

  logic overflow;

  assign overflow = exponent > 4'd7;

  // Shift each sample into 16 bits, or clamp it by its sign
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic signed [8:0]              mantissa;
    logic signed [SAMPLE_WIDTH-1:0] extended;
    logic signed [SAMPLE_WIDTH-1:0] sample;

    assign mantissa = stream[lane];
    assign extended = SAMPLE_WIDTH'(mantissa);

    always_comb begin
      if (!overflow) begin
        sample = extended <<< exponent[2:0];
      end else if (mantissa == 9'sd0) begin
        sample = '0;
      end else if (mantissa[8]) begin
        sample = 16'sh8000;
      end else begin
        sample = 16'sh7fff;
      end
    end

    assign word[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH] = sample;
  end

endmodule
