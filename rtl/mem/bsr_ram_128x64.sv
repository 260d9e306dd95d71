// Single-port SRAM wrapper, fakeram7_128x64
module bsr_ram_128x64 (
  input  logic          clk,
  input  logic          test_mode,
  input  logic          enable,
  input  logic          write,
  input  logic [7-1:0] address,
  input  logic [64-1:0] write_data,
  output logic [64-1:0] read_data
);

  logic macro_clk;

  // Stop the macro clock between accesses
  // The clock pin draws its full power on every edge, accessed or not. Test
  // mode holds the gate open, so that shift and capture clock the macro.
  bsr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
