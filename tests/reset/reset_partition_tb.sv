// Partition control outputs known after reset
`timescale 1ns/1ps
module reset_partition_tb;

  // Clocks
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;

  always #0.4445 core_clk = ~core_clk;
  always #1.28 port_clk = ~port_clk;

  // Resets and control outputs
  logic rst_core_n = 1'b0;
  logic rst_port_n = 1'b0;
  logic rx_tready;
  logic bank_ready;
  logic port_up;
  logic psum_valid;
  logic psum_last;
  logic err_malformed;
  logic err_saturated;
  logic [3:0] scan_out;

  bsr_partition dut (
    .port_clk      (port_clk),
    .rst_port_n    (rst_port_n),
    .rx_tdata      ('0),
    .rx_tvalid     (1'b0),
    .rx_tlast      (1'b0),
    .rx_tready     (rx_tready),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .bank_ready    (bank_ready),
    .bank_tag      (),
    .rb_start      (1'b0),
    .bank_drop     (1'b0),
    .port_up       (port_up),
    .psum_valid    (psum_valid),
    .psum_data     (),
    .psum_beam     (),
    .psum_sc       (),
    .psum_last     (psum_last),
    .cb_we         (1'b0),
    .cb_addr       ('0),
    .cb_wdata      ('0),
    .err_malformed (err_malformed),
    .err_saturated (err_saturated)
  );

  // Check every control output in each core cycle after the resets
  int unknown_cycles = 0;
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking && $isunknown({rx_tready, bank_ready, port_up, psum_valid, psum_last, err_malformed,
                                err_saturated})) begin
      if (unknown_cycles < 5) begin
        $display("RESET CHECK: unknown control output at %0t: rx_tready %b bank_ready %b port_up %b psum_valid %b psum_last %b err_malformed %b err_saturated %b",
                 $time, rx_tready, bank_ready, port_up, psum_valid, psum_last, err_malformed, err_saturated);
      end
      unknown_cycles++;
    end
  end

  // Fail a run that starts from known values, because it cannot show an unknown output
  initial begin
    #0.1;
    $display("RESET CHECK: before the first clock edge rx_tready %b bank_ready %b port_up %b psum_valid %b psum_last %b err_malformed %b err_saturated %b",
             rx_tready, bank_ready, port_up, psum_valid, psum_last, err_malformed, err_saturated);
    if (!$isunknown({bank_ready, port_up, psum_valid, psum_last, err_malformed, err_saturated})) begin
      $error("RESET CHECK FAIL: every control output is known before the first clock edge");
      $finish;
    end
  end

  initial begin
    $display("RESET CHECK: holding both resets for 200 ns");
    #200;
    rst_core_n = 1'b1;
    rst_port_n = 1'b1;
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
