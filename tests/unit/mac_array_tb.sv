// MAC array unit testbench
module mac_array_tb;

  import bsr_pkg::*;

  localparam int GRID_WORDS = ANTENNAS * SUBCARRIERS / 2;
  localparam int GROUP_PSUMS = MAC_COLUMNS;
  localparam int RB_PSUMS = BEAMS * SUBCARRIERS;
  localparam int START_LIMIT = 8;

  typedef struct {
    int          rb;
    logic [4:0]  beam;
    logic [3:0]  subcarrier;
    logic        last;
    logic [47:0] data;
  } psum_t;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        start = 1'b0;
  logic        start_bank = 1'b0;
  logic        grid_read;
  logic        grid_read_bank;
  logic [6:0]  grid_read_address;
  logic [63:0] grid_read_data;
  logic        bank_release;
  logic        release_bank;
  logic        cb_we = 1'b0;
  logic [6:0]  cb_addr = '0;
  logic [63:0] cb_wdata = '0;
  logic        psum_valid;
  logic [47:0] psum_data;
  logic [4:0]  psum_beam;
  logic [3:0]  psum_sc;
  logic        psum_last;
  logic        busy;

  mac_array dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .start_bank        (start_bank),
    .grid_read         (grid_read),
    .grid_read_bank    (grid_read_bank),
    .grid_read_address (grid_read_address),
    .grid_read_data    (grid_read_data),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .cb_we             (cb_we),
    .cb_addr           (cb_addr),
    .cb_wdata          (cb_wdata),
    .psum_valid        (psum_valid),
    .psum_data         (psum_data),
    .psum_beam         (psum_beam),
    .psum_sc           (psum_sc),
    .psum_last         (psum_last),
    .busy              (busy)
  );

  always #1 clk = ~clk;

  // Grid banks and the codebook image
  logic [63:0] grid [2][GRID_WORDS];
  logic [63:0] codebook [128];
  logic [63:0] grid_macro_out;

  // Model the grid block: macro read, then one output register
  always_ff @(posedge clk) begin
    if (grid_read) begin
      grid_macro_out <= grid[grid_read_bank][grid_read_address];
    end else begin
      grid_macro_out <= 'x;
    end
    grid_read_data <= grid_macro_out;
  end

  // Scoreboard state
  longint cycle = 0;
  int     errors = 0;
  int     rb_count = 0;
  int     psums_seen = 0;
  int     reads_seen = 0;
  int     releases_seen = 0;
  longint start_cycle [$];
  int     start_banks [$];
  longint first_read_cycle = -1;
  longint first_weight_cycle = -1;
  longint last_psum_cycle = -1;
  int     psum_latency = -1;
  int     rb_psums [8] = '{default: 0};
  logic   busy_before = 1'b0;
  bit     released [2] = '{1'b1, 1'b1};
  longint last_read [2] = '{-1, -1};
  bit     refill_on_release [2] = '{1'b0, 1'b0};
  bit     out_of_reset = 1'b0;
  psum_t  expected [$];

  function automatic void report_error(string message);
    errors++;
    if (errors <= 20) begin
      $display("mac_array_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // Draw values with extremes
  function automatic logic [15:0] random_sample();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7fff;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [7:0] random_weight();
    case ($urandom_range(0, 7))
      0: return 8'h80;
      1: return 8'h7f;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] extreme_sample();
    return $urandom_range(0, 1) == 1 ? 16'h8000 : 16'h7fff;
  endfunction

  function automatic logic [7:0] extreme_weight();
    return $urandom_range(0, 1) == 1 ? 8'h80 : 8'h7f;
  endfunction

  function automatic void fill_bank_random(int bank);
    for (int word = 0; word < GRID_WORDS; word++) begin
      grid[bank][word] = {random_sample(), random_sample(), random_sample(), random_sample()};
    end
  endfunction

  // Give every antenna the same extreme sample so that the sums reach their largest size
  function automatic void fill_bank_coherent(int bank);
    logic [31:0] half [SUBCARRIERS];
    for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
      half[subcarrier] = {extreme_sample(), extreme_sample()};
    end
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      for (int pair = 0; pair < SUBCARRIERS / 2; pair++) begin
        grid[bank][antenna * 6 + pair] = {half[2 * pair + 1], half[2 * pair]};
      end
    end
  endfunction

  // Compute one partial sum from the arithmetic definition
  function automatic logic [47:0] reference_sum(int bank, int group, int subcarrier, int column);
    int sum_real = 0;
    int sum_imag = 0;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      logic [63:0] word;
      logic [31:0] half;
      logic [15:0] weight;
      int xi;
      int xq;
      int wi;
      int wq;
      int pr;
      int pq;
      word = grid[bank][antenna * 6 + subcarrier / 2];
      half = subcarrier % 2 == 1 ? word[63:32] : word[31:0];
      weight = codebook[group * 16 + antenna][16 * column +: 16];
      xi = int'($signed(half[15:0]));
      xq = int'($signed(half[31:16]));
      wi = int'($signed(weight[7:0]));
      wq = int'($signed(weight[15:8]));
      pr = xi * wi + xq * wq;
      pq = xq * wi - xi * wq;
      sum_real += (pr + 32) >>> 6;
      sum_imag += (pq + 32) >>> 6;
    end
    return {sum_imag[23:0], sum_real[23:0]};
  endfunction

  function automatic void expect_rb(int rb, int bank);
    for (int group = 0; group < BEAM_GROUPS; group++) begin
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
        for (int column = 0; column < MAC_COLUMNS; column++) begin
          psum_t entry;
          entry.rb = rb;
          entry.beam = 5'(group * MAC_COLUMNS + column);
          entry.subcarrier = 4'(subcarrier);
          entry.last = group == BEAM_GROUPS - 1 && subcarrier == SUBCARRIERS - 1 && column == MAC_COLUMNS - 1;
          entry.data = reference_sum(bank, group, subcarrier, column);
          expected.push_back(entry);
        end
      end
    end
  endfunction

  // Check every sampled cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (out_of_reset) begin
      if ($isunknown({psum_valid, psum_last, busy, bank_release, grid_read})) begin
        report_error("control output unknown");
      end
      if (start_cycle.size() == 0 && (psum_valid || psum_last || busy || bank_release || grid_read)) begin
        report_error("control output active before the first start");
      end
    end

    if (start) begin
      $display("mac_array_tb: RB %0d starts on bank %0d at cycle %0d", start_cycle.size(), start_bank, cycle);
      start_cycle.push_back(cycle);
      start_banks.push_back(int'(start_bank));
      released[start_bank] = 1'b0;
    end

    if (grid_read) begin
      reads_seen++;
      if (first_read_cycle < 0) begin
        first_read_cycle = cycle;
      end
      if (grid_read_address >= 7'(GRID_WORDS)) begin
        report_error($sformatf("grid address %0d out of range", grid_read_address));
      end
      last_read[grid_read_bank] = cycle;
      if (released[grid_read_bank]) begin
        report_error($sformatf("read of released bank %0d", grid_read_bank));
      end
    end

    if (dut.codebook_enable && !dut.codebook_write && first_weight_cycle < 0) begin
      first_weight_cycle = cycle;
    end

    // Expect the release in the cycle after the bank's last word reaches the array
    if (bank_release) begin
      releases_seen++;
      if (cycle != last_read[release_bank] + 3) begin
        report_error($sformatf("bank %0d released %0d cycles after its last read", release_bank,
                               cycle - last_read[release_bank]));
      end
      released[release_bank] = 1'b1;
      if (refill_on_release[release_bank]) begin
        fill_bank_random(int'(release_bank));
        refill_on_release[release_bank] = 1'b0;
      end
    end

    if (psum_valid) begin
      check_psum();
    end

    // Hold busy from start to the last partial sum, and no longer
    if (expected.size() > 0 && expected[0].rb < start_cycle.size() && cycle > start_cycle[expected[0].rb] && !busy) begin
      report_error("busy low while partial sums are due");
    end
    if (busy_before && !busy && cycle != last_psum_cycle + 1) begin
      report_error($sformatf("busy fell %0d cycles after the last partial sum", cycle - last_psum_cycle));
    end
    busy_before = busy;
  end

  task automatic check_psum();
    psum_t entry;
    longint rb_start;
    longint index;
    longint due;
    if (expected.size() == 0) begin
      report_error("unexpected partial sum");
      return;
    end
    entry = expected.pop_front();
    rb_start = start_cycle[entry.rb];
    index = longint'(rb_psums[entry.rb]);
    rb_psums[entry.rb]++;

    // Fix the latency on the first partial sum, then hold every one to it
    if (psum_latency < 0) begin
      psum_latency = int'(cycle - rb_start);
      $display("mac_array_tb: start to first partial sum %0d cycles", psum_latency);
    end
    due = rb_start + longint'(psum_latency) + (index / longint'(GROUP_PSUMS)) * longint'(ANTENNAS)
          + index % longint'(GROUP_PSUMS);
    if (cycle != due) begin
      report_error($sformatf("RB %0d partial sum %0d at cycle %0d, due %0d", entry.rb, index, cycle, due));
    end
    if (psum_beam !== entry.beam || psum_sc !== entry.subcarrier || psum_last !== entry.last) begin
      report_error($sformatf("RB %0d beam %0d/%0d subcarrier %0d/%0d last %0d/%0d", entry.rb, psum_beam, entry.beam,
                             psum_sc, entry.subcarrier, psum_last, entry.last));
    end
    if (psum_data !== entry.data) begin
      report_error($sformatf("RB %0d beam %0d subcarrier %0d data %h, expected %h", entry.rb, entry.beam,
                             entry.subcarrier, psum_data, entry.data));
    end
    if (!busy) begin
      report_error("busy low while a partial sum leaves");
    end
    psums_seen++;
    last_psum_cycle = cycle;
    if (entry.last) begin
      $display("mac_array_tb: RB %0d, %0d partial sums checked", entry.rb, index + 1);
      if (index != longint'(RB_PSUMS) - 1) begin
        report_error($sformatf("last flag on partial sum %0d", index));
      end
    end
  endtask

  task automatic write_codebook(bit extremes_only);
    for (int address = 0; address < 128; address++) begin
      logic [63:0] word;
      for (int beam = 0; beam < 8; beam++) begin
        word[8 * beam +: 8] = extremes_only ? extreme_weight() : random_weight();
      end
      codebook[address] = word;
      cb_we <= 1'b1;
      cb_addr <= 7'(address);
      cb_wdata <= word;
      @(posedge clk);
    end
    cb_we <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  // Give every antenna of a beam the same extreme weight
  task automatic write_codebook_coherent();
    logic [63:0] group_word [BEAM_GROUPS];
    for (int group = 0; group < BEAM_GROUPS; group++) begin
      for (int beam = 0; beam < 8; beam++) begin
        group_word[group][8 * beam +: 8] = extreme_weight();
      end
    end
    for (int address = 0; address < 128; address++) begin
      codebook[address] = group_word[address / 16];
      cb_we <= 1'b1;
      cb_addr <= 7'(address);
      cb_wdata <= group_word[address / 16];
      @(posedge clk);
    end
    cb_we <= 1'b0;
    repeat (40) @(posedge clk);
  endtask

  task automatic start_rb(int bank);
    expect_rb(rb_count, bank);
    rb_count++;
    start <= 1'b1;
    start_bank <= bank[0];
    @(posedge clk);
    start <= 1'b0;
    start_bank <= 1'b0;
  endtask

  task automatic wait_idle();
    int guard = 0;
    while ((busy || expected.size() > 0) && guard < 3 * RB_CYCLES) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
  endtask

  // Stimulus
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("mac_array_tb: seed %0d, %0d columns", seed, MAC_COLUMNS);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    out_of_reset = 1'b1;
    repeat (10) @(posedge clk);

    write_codebook(1'b0);
    $display("mac_array_tb: codebook written");

    // Run three RBs back to back, refilling bank 0 once it is released
    fill_bank_random(0);
    fill_bank_random(1);
    start_rb(0);
    repeat (RB_CYCLES - 1) @(posedge clk);
    refill_on_release[0] = 1'b1;
    start_rb(1);
    repeat (RB_CYCLES - 1) @(posedge clk);
    if (refill_on_release[0]) begin
      report_error("bank 0 not released before its next start");
    end
    start_rb(0);
    wait_idle();
    if (busy) begin
      report_error("busy still high after the last partial sum");
    end

    // Run one RB at full scale after a codebook rewrite
    write_codebook_coherent();
    fill_bank_coherent(1);
    start_rb(1);
    wait_idle();

    // Run one RB of extremes alone
    write_codebook(1'b1);
    for (int word = 0; word < GRID_WORDS; word++) begin
      grid[0][word] = {extreme_sample(), extreme_sample(), extreme_sample(), extreme_sample()};
    end
    start_rb(0);
    wait_idle();

    finish_test();
  end

  task automatic finish_test();
    for (int rb = 1; rb < start_cycle.size(); rb++) begin
      if (rb < 3 && start_cycle[rb] - start_cycle[rb - 1] != longint'(RB_CYCLES)) begin
        report_error($sformatf("RB %0d started %0d cycles after RB %0d", rb, start_cycle[rb] - start_cycle[rb - 1], rb - 1));
      end
    end
    if (first_read_cycle - start_cycle[0] > longint'(START_LIMIT) || first_weight_cycle - start_cycle[0] > longint'(START_LIMIT)) begin
      report_error("first read too late");
    end
    $display("mac_array_tb: start to first grid read %0d cycles, to first codebook read %0d cycles",
             first_read_cycle - start_cycle[0], first_weight_cycle - start_cycle[0]);
    if (expected.size() != 0) begin
      report_error($sformatf("%0d partial sums never came", expected.size()));
    end
    if (psums_seen != rb_count * RB_PSUMS) begin
      report_error($sformatf("%0d partial sums, expected %0d", psums_seen, rb_count * RB_PSUMS));
    end
    if (reads_seen != rb_count * RB_CYCLES) begin
      report_error($sformatf("%0d grid reads, expected %0d", reads_seen, rb_count * RB_CYCLES));
    end
    if (releases_seen != rb_count) begin
      report_error($sformatf("%0d bank releases, expected %0d", releases_seen, rb_count));
    end
    if (errors == 0) begin
      $display("mac_array_tb: PASS, %0d RBs, %0d partial sums", rb_count, psums_seen);
      $finish;
    end else begin
      $display("mac_array_tb: FAIL, %0d errors", errors);
      $fatal(1, "mac_array_tb failed");
    end
  endtask

  // Stop a hung run
  initial begin
    #(2 * 10 * RB_CYCLES * 2);
    $display("mac_array_tb: FAIL, time-out");
    $fatal(1, "mac_array_tb timed out");
  end

endmodule
