// Reset synchronizer with delayed internal reset
module bsr_reset_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert asynchronously, release through two flops
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = test_mode ? rst_n_raw : stage2;

  // Hold the logic running for DELAY cycles after the reset is seen, so that
  // the port side lowers its ready before the logic behind it is cleared.
  if (DELAY > 0) begin : g_delay
    logic [DELAY-1:0] delay_line;

    always_ff @(posedge clk) begin
      delay_line <= {delay_line[DELAY-2:0], stage2};
    end

    assign rst_n = test_mode ? rst_n_raw : delay_line[DELAY-1];
  end else begin : g_direct
    assign rst_n = rst_n_sync;
  end

endmodule
