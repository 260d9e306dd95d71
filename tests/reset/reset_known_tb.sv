// Control outputs known after reset
`timescale 1ns/1ps
module reset_known_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] port_clk = '0;

  always #0.4445 core_clk = ~core_clk;
  always #2.5 cfg_clk = ~cfg_clk;
  always #1.28 port_clk[0] = ~port_clk[0];
  always #1.281 port_clk[1] = ~port_clk[1];
  always #1.279 port_clk[2] = ~port_clk[2];
  always #1.283 port_clk[3] = ~port_clk[3];

  // Idle inputs
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [3:0] rst_port_n = '0;
  logic [63:0] air_time = 64'h1000;
  logic [3:0] rx_tready;
  logic tx_tvalid;
  logic tx_tlast;
  logic [63:0] tx_tdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [19:0] scan_out;

  always @(posedge core_clk) air_time <= air_time + 64'd1;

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
    .rx0_tready  (rx_tready[0]),
    .rx1_tdata   ('0),
    .rx1_tvalid  (1'b0),
    .rx1_tlast   (1'b0),
    .rx1_tready  (rx_tready[1]),
    .rx2_tdata   ('0),
    .rx2_tvalid  (1'b0),
    .rx2_tlast   (1'b0),
    .rx2_tready  (rx_tready[2]),
    .rx3_tdata   ('0),
    .rx3_tvalid  (1'b0),
    .rx3_tlast   (1'b0),
    .rx3_tready  (rx_tready[3]),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_rdata   (reg_rdata),
    .reg_ack     (reg_ack),
    .air_time    (air_time),
    .tx_tdata    (tx_tdata),
    .tx_tvalid   (tx_tvalid),
    .tx_tlast    (tx_tlast),
    .tx_tready   (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Check every control output in each core cycle after the resets
  int unknown_cycles = 0;
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && $isunknown({rx_tready, tx_tvalid, tx_tlast, reg_ack})) begin
      if (unknown_cycles < 5) begin
        $display("RESET CHECK: unknown control output at %0t: rx_tready %b tx_tvalid %b tx_tlast %b reg_ack %b",
                 $time, rx_tready, tx_tvalid, tx_tlast, reg_ack);
      end
      unknown_cycles++;
    end
  end

  initial begin
    $display("RESET CHECK: holding every reset for 200 ns");
    #200;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_port_n = '1;
    $display("RESET CHECK: resets released at %0t", $time);
    checking = 1'b1;
    #2000;
    if (unknown_cycles == 0) begin
      $display("RESET CHECK PASS: no control output unknown in 2 us after reset");
      $finish;
    end
    $error("RESET CHECK FAIL: control outputs unknown in %0d core cycles", unknown_cycles);
    $finish;
  end

endmodule
