// Scan flush of the partition netlist
`timescale 1ns/1ps
module scan_flush_tb;

  `include "scan_chain_params.svh"

  // Test clock
  logic core_clk = 1'b0;
  always #5 core_clk = ~core_clk;

  // Scan mode with both resets released, so that no flop is cleared during shift
  logic port_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_port_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // Quiet functional inputs
  logic [63:0] rx_tdata = '0;
  logic rx_tvalid = 1'b0;
  logic rx_tlast = 1'b0;
  logic rb_start = 1'b0;
  logic bank_drop = 1'b0;
  logic cb_we = 1'b0;
  logic [6:0] cb_addr = '0;
  logic [63:0] cb_wdata = '0;

  bsr_partition dut (
    .port_clk      (port_clk),
    .rst_port_n    (rst_port_n),
    .rx_tdata      (rx_tdata),
    .rx_tvalid     (rx_tvalid),
    .rx_tlast      (rx_tlast),
    .rx_tready     (),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bank_ready    (),
    .bank_tag      (),
    .rb_start      (rb_start),
    .bank_drop     (bank_drop),
    .port_up       (),
    .psum_valid    (),
    .psum_data     (),
    .psum_beam     (),
    .psum_sc       (),
    .psum_last     (),
    .cb_we         (cb_we),
    .cb_addr       (cb_addr),
    .cb_wdata      (cb_wdata),
    .err_malformed (),
    .err_saturated ()
  );

  `include "scan_flush_check.svh"

endmodule
