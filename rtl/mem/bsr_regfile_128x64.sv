// Two-clock register file wrapper, fakeregfile_128x64
module bsr_regfile_128x64 (
  input  logic        test_mode,
  input  logic        write_clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic macro_write_clk;
  logic macro_read_clk;

  // Stop each port's clock between its accesses
  // Test mode holds both gates open, so that shift and capture clock the macro.
  bsr_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write),
    .test_enable (test_mode),
    .gated_clk   (macro_write_clk)
  );

  bsr_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read),
    .test_enable (test_mode),
    .gated_clk   (macro_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (macro_write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (macro_read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
