// Slice testbench with the aligner's port-down check
`timescale 1ns / 1ps

// The settle build takes the testbench with synchronizers that settle at random
`ifdef PORT_DOWN_SETTLE
`define PORT_DOWN_BENCH settle.bench
`else
`define PORT_DOWN_BENCH bench
`endif

`define PORT_DOWN_CHECK `PORT_DOWN_BENCH.dut.u_aligner.u_port_down_check

module port_down_tb;

`ifdef PORT_DOWN_SETTLE
  settle_tb settle ();
`else
  bsr_tb bench ();
`endif

  bind aligner aligner_port_down_check u_port_down_check (
    .clk     (clk),
    .rst_n   (rst_n),
    .offer   (offer),
    .port_up (port_up)
  );

  // Fail the bench on the first offer from a port that is down
  always @(`PORT_DOWN_CHECK.offers_while_down) begin
    if (`PORT_DOWN_CHECK.offers_while_down == 1) begin
      `PORT_DOWN_BENCH.fail("the aligner was offered a bank from a port that is down");
    end
  end

  // Count port resets while the core runs, leaving out those held with the core
  // reset, which also reset the aligner
  int port_resets;
  bit port_was_up [4];

  initial begin
    port_resets = 0;
    port_was_up = '{1'b0, 1'b0, 1'b0, 1'b0};
  end

  for (genvar n = 0; n < 4; n++) begin : g_port_reset
    always @(`PORT_DOWN_BENCH.rst_port_n[n]) begin
      if (`PORT_DOWN_BENCH.rst_port_n[n] === 1'b1) begin
        port_was_up[n] = 1'b1;
      end else if (`PORT_DOWN_BENCH.rst_port_n[n] === 1'b0 && port_was_up[n] && `PORT_DOWN_BENCH.rst_core_n === 1'b1) begin
        port_resets++;
      end
    end
  end

  // Report the counts, and fail a run that reset a port but never saw one down
  final begin
    $display("port-down cycles: %0d (ports 0 to 3: %0d %0d %0d %0d), port resets: %0d, offers from a port that was down: %0d",
             `PORT_DOWN_CHECK.down_cycles,
             `PORT_DOWN_CHECK.port_down_cycles[0], `PORT_DOWN_CHECK.port_down_cycles[1],
             `PORT_DOWN_CHECK.port_down_cycles[2], `PORT_DOWN_CHECK.port_down_cycles[3],
             port_resets, `PORT_DOWN_CHECK.offers_while_down);
    if (port_resets > 0 && `PORT_DOWN_CHECK.down_cycles == 0) begin
      $display("BENCH FAIL: %0d port resets, but the aligner never saw a port down", port_resets);
    end
    if (`PORT_DOWN_CHECK.offers_while_down > 0) begin
      $display("BENCH FAIL: %0d cycles with an offer from a port that is down", `PORT_DOWN_CHECK.offers_while_down);
    end
  end

endmodule
