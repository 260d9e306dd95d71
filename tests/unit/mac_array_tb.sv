// MAC array unit testbench
`timescale 1ps / 1ps

module mac_array_tb;

  import bsr_pkg::*;

  localparam int GRID_WORDS = ANTENNAS * SUBCARRIERS / 2;
  localparam int RB_PSUMS = BEAMS * SUBCARRIERS;
  localparam int WORD_BEAMS = 4;
  localparam int WORD_GROUPS = BEAMS / WORD_BEAMS;
  localparam int CODEBOOK_WORDS = WORD_GROUPS * ANTENNAS;
  localparam int MAX_RBS = 16;

  // Five columns wait for the first group's weights, two words an antenna
  localparam int LOAD_WAIT = MAC_COLUMNS == WORD_BEAMS ? 0 : 2 * ANTENNAS;
  localparam int FIRST_READ = 2 + LOAD_WAIT;
  localparam int PIPELINE_CYCLES = 22;

  typedef struct {
    int          rb;
    logic [4:0]  beam;
    logic [3:0]  subcarrier;
    logic        last;
    int          offset;
    logic [47:0] data;
  } psum_t;

  logic        clk = 1'b0;
  real         core_period_ns;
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

  // Start the core clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "mac_array_tb: no positive +period_ns given");
    end
    $display("mac_array_tb: core clock period %0.4f ns", core_period_ns);
    forever #(core_period_ns * 1000.0 / 2.0) clk = ~clk;
  end

  // Grid banks and the codebook image
  logic [63:0] grid [2][GRID_WORDS];
  logic [63:0] codebook [CODEBOOK_WORDS];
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
  longint first_release_cycle = -1;
  int     read_rb = -1;
  int     reads_in_rb = 0;
  longint last_psum_cycle = -1;
  int     psum_latency = -1;
  int     rb_psums [MAX_RBS] = '{default: 0};
  logic   busy_before = 1'b0;
  bit     released [2] = '{1'b1, 1'b1};
  longint last_read [2] = '{-1, -1};
  bit     refill_on_release [2] = '{1'b0, 1'b0};
  bit     out_of_reset = 1'b0;
  psum_t  expected [$];
  int     back_to_back [$] = '{1, 2, 7};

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

  // Loop bounds of the model. They are variables so that the simulator keeps
  // the loops rolled, which saves minutes of compilation.
  int model_antennas = ANTENNAS;
  int model_groups = BEAM_GROUPS;

  // Compute one partial sum from the arithmetic definition
  function automatic logic [47:0] reference_sum(int bank, int beam, int subcarrier);
    int sum_real = 0;
    int sum_imag = 0;
    for (int antenna = 0; antenna < model_antennas; antenna++) begin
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
      weight = codebook[(beam / WORD_BEAMS) * ANTENNAS + antenna][16 * (beam % WORD_BEAMS) +: 16];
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

  // Expect one subcarrier of a group every ANTENNAS cycles, beam by beam,
  // with only the real beams of a short last group
  function automatic void expect_rb(int rb, int bank);
    for (int group = 0; group < model_groups; group++) begin
      for (int subcarrier = 0; subcarrier < SUBCARRIERS; subcarrier++) begin
        for (int column = 0; column < MAC_COLUMNS && group * MAC_COLUMNS + column < BEAMS; column++) begin
          psum_t entry;
          int beam;
          beam = group * MAC_COLUMNS + column;
          entry.rb = rb;
          entry.beam = 5'(beam);
          entry.subcarrier = 4'(subcarrier);
          entry.last = beam == BEAMS - 1 && subcarrier == SUBCARRIERS - 1;
          entry.offset = (group * SUBCARRIERS + subcarrier) * ANTENNAS + column;
          entry.data = reference_sum(bank, beam, subcarrier);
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
      expect_rb(rb_count, int'(start_bank));
      rb_count++;
    end

    if (grid_read) begin
      reads_seen++;
      if (first_read_cycle < 0) begin
        first_read_cycle = cycle;
      end

      // Hold every RB to one grid read a cycle from a fixed point after start
      if (reads_in_rb == 0 || reads_in_rb == RB_CYCLES) begin
        read_rb++;
        reads_in_rb = 0;
        if (read_rb >= start_cycle.size()) begin
          report_error("grid read without a start");
        end else if (cycle != start_cycle[read_rb] + longint'(FIRST_READ)) begin
          report_error($sformatf("RB %0d first grid read %0d cycles after start, due %0d", read_rb,
                                 cycle - start_cycle[read_rb], FIRST_READ));
        end
      end else if (cycle != last_read[grid_read_bank] + 1) begin
        report_error($sformatf("RB %0d grid read %0d not in the cycle after the previous one", read_rb, reads_in_rb));
      end
      reads_in_rb++;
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
      if (first_release_cycle < 0) begin
        first_release_cycle = cycle;
      end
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
      if (psum_latency != FIRST_READ + PIPELINE_CYCLES) begin
        report_error($sformatf("first partial sum %0d cycles after start, due %0d", psum_latency,
                               FIRST_READ + PIPELINE_CYCLES));
      end
    end
    due = rb_start + longint'(psum_latency) + longint'(entry.offset);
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

  task automatic write_word(int address, logic [63:0] word);
    codebook[address] = word;
    cb_we <= 1'b1;
    cb_addr <= 7'(address);
    cb_wdata <= word;
    @(posedge clk);
    cb_we <= 1'b0;
  endtask

  // Write the whole codebook, then wait settle cycles
  task automatic write_codebook(bit extremes_only, int settle);
    for (int address = 0; address < CODEBOOK_WORDS; address++) begin
      logic [63:0] word;
      for (int part = 0; part < 8; part++) begin
        word[8 * part +: 8] = extremes_only ? extreme_weight() : random_weight();
      end
      write_word(address, word);
    end
    repeat (settle) @(posedge clk);
  endtask

  // Give every antenna of a beam the same extreme weight
  task automatic write_codebook_coherent();
    logic [63:0] group_word [WORD_GROUPS];
    for (int group = 0; group < WORD_GROUPS; group++) begin
      for (int part = 0; part < 8; part++) begin
        group_word[group][8 * part +: 8] = extreme_weight();
      end
    end
    for (int address = 0; address < CODEBOOK_WORDS; address++) begin
      write_word(address, group_word[address / ANTENNAS]);
    end
    repeat (40) @(posedge clk);
  endtask

  // Pulse start and wait for the checker to take the RB in
  task automatic start_rb(int bank);
    int rb;
    rb = rb_count;
    start <= 1'b1;
    start_bank <= bank[0];
    @(posedge clk);
    start <= 1'b0;
    start_bank <= 1'b0;
    wait (rb_count > rb);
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

    write_codebook(1'b0, 40);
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
    write_codebook(1'b1, 40);
    for (int word = 0; word < GRID_WORDS; word++) begin
      grid[0][word] = {extreme_sample(), extreme_sample(), extreme_sample(), extreme_sample()};
    end
    start_rb(0);
    wait_idle();

    // Start again after an idle gap of random length
    fill_bank_random(1);
    repeat ($urandom_range(1, 300)) @(posedge clk);
    $display("mac_array_tb: start after an idle gap");
    start_rb(1);

    // Rewrite the codebook while the last group still runs, 28 cycles after
    // the RB's read time, and start in the cycle after the last write
    repeat (RB_CYCLES + 27) @(posedge clk);
    $display("mac_array_tb: codebook rewrite up to the next start");
    write_codebook(1'b0, 0);
    fill_bank_random(0);
    start_rb(0);

    // Follow with a back-to-back RB on the new codebook
    repeat (RB_CYCLES - 1) @(posedge clk);
    fill_bank_random(1);
    start_rb(1);
    wait_idle();

    // Rewrite one word and start in the next cycle
    fill_bank_random(0);
    write_word($urandom_range(0, CODEBOOK_WORDS - 1), {random_weight(), random_weight(), random_weight(), random_weight(),
                                                       random_weight(), random_weight(), random_weight(), random_weight()});
    start_rb(0);
    wait_idle();

    finish_test();
  end

  task automatic finish_test();
    foreach (back_to_back[position]) begin
      int rb;
      rb = back_to_back[position];
      if (start_cycle[rb] - start_cycle[rb - 1] != longint'(RB_CYCLES)) begin
        report_error($sformatf("RB %0d started %0d cycles after RB %0d", rb, start_cycle[rb] - start_cycle[rb - 1], rb - 1));
      end
    end
    if (first_weight_cycle - start_cycle[0] > longint'(FIRST_READ + 1)) begin
      report_error("first codebook read too late");
    end
    $display("mac_array_tb: start to first grid read %0d cycles, to first codebook read %0d cycles",
             first_read_cycle - start_cycle[0], first_weight_cycle - start_cycle[0]);
    $display("mac_array_tb: start to first bank release %0d cycles", first_release_cycle - start_cycle[0]);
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
    repeat (2 * 16 * RB_CYCLES) @(posedge clk);
    $display("mac_array_tb: FAIL, time-out");
    $fatal(1, "mac_array_tb timed out");
  end

endmodule
