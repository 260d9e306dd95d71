// Scan flush of the top netlist
`timescale 1ns/1ps
module scan_flush_top_tb;

  `include "scan_chain_params.svh"

  // Test clock
  logic core_clk = 1'b0;
  always #5 core_clk = ~core_clk;

  // Shift mode with every reset released, so that no flop is cleared during shift
  // The port and register clocks are held low because the test muxes take
  // core_clk in their place while test_mode is high.
  logic [3:0] port_clk = '0;
  logic cfg_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [3:0] rst_port_n = '1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  bsr_top dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .port_clk0   (port_clk[0]),
    .port_clk1   (port_clk[1]),
    .port_clk2   (port_clk[2]),
    .port_clk3   (port_clk[3]),
    .rst_port0_n (rst_port_n[0]),
    .rst_port1_n (rst_port_n[1]),
    .rst_port2_n (rst_port_n[2]),
    .rst_port3_n (rst_port_n[3]),
    .rx0_tdata   ('0),
    .rx0_tvalid  (1'b0),
    .rx0_tlast   (1'b0),
    .rx0_tready  (),
    .rx1_tdata   ('0),
    .rx1_tvalid  (1'b0),
    .rx1_tlast   (1'b0),
    .rx1_tready  (),
    .rx2_tdata   ('0),
    .rx2_tvalid  (1'b0),
    .rx2_tlast   (1'b0),
    .rx2_tready  (),
    .rx3_tdata   ('0),
    .rx3_tvalid  (1'b0),
    .rx3_tlast   (1'b0),
    .rx3_tready  (),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_rdata   (),
    .reg_ack     (),
    .air_time    ('0),
    .tx_tdata    (),
    .tx_tvalid   (),
    .tx_tlast    (),
    .tx_tready   (1'b1),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  `include "scan_flush_check.svh"

endmodule
