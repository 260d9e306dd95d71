// Scan flush pattern and comparison

  localparam int MARGIN = 64;
  localparam int SHIFTS = LONGEST_CHAIN + MARGIN;

  // Patterns and counts per chain
  logic pattern [CHAIN_COUNT][SHIFTS];
  int errors [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int compared [CHAIN_COUNT];

  initial begin
    int failed;
    bit four_state;
    string message;

    // Refuse a chain list that leaves a scan output unchecked
    if (CHAIN_COUNT != $bits(scan_out)) begin
      $display("SCAN FLUSH FAIL: %0d chains listed for %0d scan outputs", CHAIN_COUNT, $bits(scan_out));
      $fatal(1, "scan flush failed");
    end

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
