// Scan flush of the partition netlist
`timescale 1ns/1ps
module scan_flush_tb;

  `include "scan_chain_params.svh"

  localparam int MARGIN = 64;
  localparam int SHIFTS = LONGEST_CHAIN + MARGIN;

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

  // Patterns and counts per chain
  logic pattern [CHAIN_COUNT][SHIFTS];
  int errors [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int compared [CHAIN_COUNT];

  initial begin
    int failed;
    bit four_state;
    string message;

    // Draw one pseudo-random pattern per chain, so that an offset or a crossed chain cannot match
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'h1357 * (chain + 1));
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
      end
    end

    // Clear the counts and list the chains
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors[chain] = 0;
      first_known[chain] = -1;
      compared[chain] = 0;
      $display("scan flush: chain %0d, %0d flops, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting");
    end
    $display("scan flush: %0d shifts at 10 ns", SHIFTS);

    // Apply the first bit ahead of the first edge at 5 ns
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = pattern[chain][0];
    #1;
    four_state = $isunknown(scan_out);
    $display("scan flush: scan_out %b before the first edge", scan_out);

    // Shift, then compare each output with the bit applied a chain length earlier
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        logic expected;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = shift;
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 4)
              $display("scan flush: chain %0d shift %0d scan_out %b, expected %b", chain, shift,
                       scan_out[chain], expected);
          end
        end
        if (shift < SHIFTS) scan_in[chain] = pattern[chain][shift];
      end
      if (shift % 500 == 0) $display("scan flush: %0d shifts done", shift);
    end

    // Report each chain
    failed = 0;
    message = "";
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan flush: chain %0d compared %0d bits, %0d wrong, output known from shift %0d",
               chain, compared[chain], errors[chain], first_known[chain]);
      // A netlist that starts from X must give its first known bit after exactly the chain length
      if (errors[chain] != 0 || compared[chain] < MARGIN
          || (four_state && first_known[chain] != CHAIN_LENGTH[chain])) begin
        failed++;
        message = {message, $sformatf(" chain %0d", chain)};
      end
    end
    if (failed == 0) begin
      $display("SCAN FLUSH PASS");
      $finish;
    end
    $display("SCAN FLUSH FAIL%s", message);
    $fatal(1, "scan flush failed");
  end

endmodule
