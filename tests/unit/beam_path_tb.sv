// Beam datapath unit testbench
`timescale 1ps / 1ps

module beam_path_tb;

  import bsr_pkg::*;

  localparam int RBS = 24;
  localparam int PSUM_DELAY = 20;
  localparam int FIRST_START = 40;

  // partial-sum order: beam groups of MAC_COLUMNS, the last one possibly short
  localparam int SC_CYCLES = 16;
  localparam int GROUP_CYCLES = SC_CYCLES * SUBCARRIERS;
  localparam int LAST_GROUP_BEAMS = BEAMS - MAC_COLUMNS * (BEAM_GROUPS - 1);
  localparam int LAST_PSUM = GROUP_CYCLES * (BEAM_GROUPS - 1) + SC_CYCLES * (SUBCARRIERS - 1) + LAST_GROUP_BEAMS - 1;

  // stimulus kinds
  localparam int RANDOM = 0;
  localparam int FULL_SCALE = 1;
  localparam int SATURATING = 2;
  localparam int TIED = 3;
  localparam int SILENT = 4;

  // reset placement: none, mid-stream, early in the update pass, late in it,
  // and counted from the next start so that the restarted pass is at step 0
  // when the next block's first power word waits for the memory
  localparam int NO_RESET = 0;
  localparam int RESET_STREAM = 1;
  localparam int RESET_PASS = 2;
  localparam int RESET_LATE = 3;
  localparam int RESET_OVERLAP = 4;
  localparam int RESET_PASS_OFFSET = 30;
  localparam int RESET_LATE_OFFSET = 120;
  localparam int RESET_OVERLAP_OFFSET = 110;

  logic clk = 1'b0;
  real core_period_ns;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scale = '0;
  logic [3:0] average_weight = '0;
  logic average_reset = 1'b0;
  logic rb_start = 1'b0;
  logic [TAG_WIDTH-1:0] rb_tag = '0;
  logic [PARTITIONS-1:0] rb_missing = '0;
  logic [PARTITIONS-1:0] psum_valid = '0;
  logic [PARTITIONS-1:0][47:0] psum_data = '0;
  logic [PARTITIONS-1:0][4:0] psum_beam = '0;
  logic [PARTITIONS-1:0][3:0] psum_sc = '0;
  logic [PARTITIONS-1:0] psum_last = '0;
  logic section_valid;
  logic [127:0] section_data;
  logic section_first;
  logic section_last;
  logic section_ready = 1'b1;

  beam_path dut (.*);

  // Start the core clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "beam_path_tb: no positive +period_ns given");
    end
    $display("beam_path_tb: core clock period %0.4f ns", core_period_ns);
    forever #(core_period_ns * 1000.0 / 2.0) clk = ~clk;
  end

  // scenario
  int rb_index [RBS];
  int rb_symbol [RBS];
  bit rb_srs [RBS];
  longint unsigned rb_time [RBS];
  bit [3:0] rb_missing_mask [RBS];
  int rb_scale [RBS];
  int rb_weight [RBS];
  int rb_kind [RBS];
  int rb_reset [RBS];
  int rb_gap [RBS];
  longint start_cycle [RBS];

  // partials and the model's state
  int partial_real [RBS][PARTITIONS][BEAMS][SUBCARRIERS];
  int partial_imag [RBS][PARTITIONS][BEAMS][SUBCARRIERS];
  longint model_average [RBS_PER_SYMBOL][BEAMS];
  bit model_average_valid [RBS_PER_SYMBOL];
  int model_list [RBS_PER_SYMBOL][SELECTED_BEAMS];
  bit model_list_valid [RBS_PER_SYMBOL];
  logic [127:0] expected [RBS][SECTION_WORDS];

  int errors = 0;
  longint cycle = 0;
  longint last_psum_cycle [RBS];
  longint max_latency = 0;
  longint min_latency = 1000000;
  longint max_finish = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int sat16(int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Fill the partials of one resource block
  task automatic make_partials(int n);
    int amplitude [BEAMS];
    for (int b = 0; b < BEAMS; b++) begin
      case (rb_kind[n])
        SATURATING: amplitude[b] = 1 << random_range(18, 23);
        FULL_SCALE: amplitude[b] = 1 << random_range(0, 8);
        TIED: amplitude[b] = 1 << random_range(0, 10);
        SILENT: amplitude[b] = 0;
        default: amplitude[b] = 1 << random_range(0, 22);
      endcase
    end
    for (int p = 0; p < PARTITIONS; p++) begin
      for (int b = 0; b < BEAMS; b++) begin
        for (int k = 0; k < SUBCARRIERS; k++) begin
          if (amplitude[b] == 0) begin
            partial_real[n][p][b][k] = 0;
            partial_imag[n][p][b][k] = 0;
          end else begin
            partial_real[n][p][b][k] = random_range(-amplitude[b], amplitude[b] - 1);
            partial_imag[n][p][b][k] = random_range(-amplitude[b], amplitude[b] - 1);
          end
        end
      end
    end
    // Beam 9 at full scale on every subcarrier, beam 20 weaker, so a 32-bit
    // power sum would wrap and rank beam 20 first
    if (rb_kind[n] == FULL_SCALE) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < SUBCARRIERS; k++) begin
          partial_real[n][p][9][k] = (p == 0) ? 16384 : 0;
          partial_imag[n][p][9][k] = (p == 0) ? -16384 : 0;
          partial_real[n][p][20][k] = (p == 1) ? 10000 : 0;
          partial_imag[n][p][20][k] = (p == 1) ? 10000 : 0;
        end
      end
    end
    // Equal strong beams, so ties decide the order
    if (rb_kind[n] == TIED) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < SUBCARRIERS; k++) begin
          partial_real[n][p][30][k] = partial_real[n][p][4][k] + 4000;
          partial_imag[n][p][30][k] = partial_imag[n][p][4][k];
          partial_real[n][p][17][k] = partial_real[n][p][30][k];
          partial_imag[n][p][17][k] = partial_imag[n][p][30][k];
          partial_real[n][p][4][k] = partial_real[n][p][30][k];
        end
      end
    end
  endtask

  function automatic int beam_value(int n, int b, int k, bit imag);
    int sum = 0;
    int rounding;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (!rb_missing_mask[n][p]) begin
        sum += imag ? partial_imag[n][p][b][k] : partial_real[n][p][b][k];
      end
    end
    rounding = (rb_scale[n] == 0) ? 0 : (1 << (rb_scale[n] - 1));
    return sat16((sum + rounding) >>> rb_scale[n]);
  endfunction

  task automatic clear_flags();
    for (int r = 0; r < RBS_PER_SYMBOL; r++) begin
      model_average_valid[r] = 1'b0;
      model_list_valid[r] = 1'b0;
    end
  endtask

  // Run the reference model over one resource block
  task automatic model_rb(int n);
    int value_real [BEAMS][SUBCARRIERS];
    int value_imag [BEAMS][SUBCARRIERS];
    int list [SELECTED_BEAMS];
    bit list_valid;
    int r;
    bit [7:0] payload [SELECTED_BEAMS * 28];
    bit [63:0] beat0;
    bit [63:0] beat1;
    r = rb_index[n];
    for (int b = 0; b < BEAMS; b++) begin
      for (int k = 0; k < SUBCARRIERS; k++) begin
        value_real[b][k] = beam_value(n, b, k, 1'b0);
        value_imag[b][k] = beam_value(n, b, k, 1'b1);
      end
    end

    if (rb_reset[n] == RESET_STREAM || (rb_srs[n] && rb_reset[n] != NO_RESET)) begin
      clear_flags();
    end

    if (rb_srs[n]) begin
      bit taken [BEAMS];
      for (int b = 0; b < BEAMS; b++) begin
        longint power = 0;
        longint rounded;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          power += longint'(value_real[b][k]) * value_real[b][k] + longint'(value_imag[b][k]) * value_imag[b][k];
        end
        rounded = (power + 4) >> 3;
        if (rounded > 64'hffff_ffff) rounded = 64'hffff_ffff;
        if (model_average_valid[r]) begin
          model_average[r][b] = model_average[r][b] + ((rounded - model_average[r][b]) >>> rb_weight[n]);
        end else begin
          model_average[r][b] = rounded;
        end
        taken[b] = 1'b0;
      end
      for (int j = 0; j < SELECTED_BEAMS; j++) begin
        int best = -1;
        for (int b = 0; b < BEAMS; b++) begin
          if (!taken[b] && (best < 0 || model_average[r][b] > model_average[r][best])) begin
            best = b;
          end
        end
        taken[best] = 1'b1;
        list[j] = best;
        model_list[r][j] = best;
      end
      model_average_valid[r] = 1'b1;
      model_list_valid[r] = 1'b1;
      list_valid = 1'b1;
    end else if (model_list_valid[r]) begin
      for (int j = 0; j < SELECTED_BEAMS; j++) list[j] = model_list[r][j];
      list_valid = 1'b1;
    end else begin
      for (int j = 0; j < SELECTED_BEAMS; j++) list[j] = j;
      list_valid = 1'b0;
    end

    if (!rb_srs[n] && rb_reset[n] != NO_RESET && rb_reset[n] != RESET_STREAM) begin
      clear_flags();
    end

    // header
    beat0 = rb_time[n];
    beat1 = '0;
    beat1[4:0] = 5'(r);
    beat1[11:8] = 4'(rb_symbol[n]);
    beat1[12] = rb_srs[n];
    beat1[13] = list_valid;
    beat1[19:16] = rb_missing_mask[n];
    for (int j = 0; j < SELECTED_BEAMS; j++) beat1[24 + 5*j +: 5] = 5'(list[j]);
    expected[n][0] = {beat1, beat0};

    // payload, one exponent byte and 27 mantissa bytes a beam
    for (int j = 0; j < SELECTED_BEAMS; j++) begin
      int b = list[j];
      int exponent = 7;
      bit stream [216];
      int position = 0;
      for (int e = 7; e >= 0; e--) begin
        bit fits = 1'b1;
        for (int k = 0; k < SUBCARRIERS; k++) begin
          if ((value_real[b][k] >>> e) < -256 || (value_real[b][k] >>> e) > 255) fits = 1'b0;
          if ((value_imag[b][k] >>> e) < -256 || (value_imag[b][k] >>> e) > 255) fits = 1'b0;
        end
        if (fits) exponent = e;
      end
      for (int k = 0; k < SUBCARRIERS; k++) begin
        bit [8:0] mantissa_real = 9'(value_real[b][k] >>> exponent);
        bit [8:0] mantissa_imag = 9'(value_imag[b][k] >>> exponent);
        for (int i = 8; i >= 0; i--) stream[position++] = mantissa_real[i];
        for (int i = 8; i >= 0; i--) stream[position++] = mantissa_imag[i];
      end
      payload[28*j] = 8'(exponent);
      for (int t = 0; t < 27; t++) begin
        for (int i = 0; i < 8; i++) payload[28*j + 1 + t][7 - i] = stream[8*t + i];
      end
    end
    for (int w = 1; w < SECTION_WORDS; w++) begin
      for (int q = 0; q < 16; q++) expected[n][w][8*q +: 8] = payload[16*(w - 1) + q];
    end
  endtask

  // Build the scenario
  initial begin
    void'($urandom(7));
    for (int n = 0; n < RBS; n++) begin
      rb_index[n] = random_range(0, RBS_PER_SYMBOL - 1);
      rb_symbol[n] = random_range(0, 13);
      rb_srs[n] = random_range(0, 1) == 1;
      rb_time[n] = 64'h0123_4567_0000_0000 + 64'(n) * 64'(RB_CYCLES) + 64'($urandom);
      rb_missing_mask[n] = '0;
      rb_scale[n] = 0;
      rb_weight[n] = random_range(0, 15);
      rb_kind[n] = RANDOM;
      rb_reset[n] = NO_RESET;
      rb_gap[n] = (random_range(0, 3) == 0) ? random_range(1, 400) : 0;
    end

    // first averages, then a list reused by a non-SRS block
    rb_index[0] = 3; rb_srs[0] = 1'b1;
    rb_index[1] = 5; rb_srs[1] = 1'b1; rb_kind[1] = FULL_SCALE;
    rb_index[2] = 3; rb_srs[2] = 1'b0;
    rb_index[3] = 3; rb_srs[3] = 1'b1; rb_weight[3] = 2;
    rb_index[4] = 7; rb_srs[4] = 1'b0;
    // missing partitions, scaling with saturation
    rb_index[5] = 5; rb_srs[5] = 1'b1; rb_missing_mask[5] = 4'b0100; rb_scale[5] = 3; rb_kind[5] = SATURATING;
    rb_index[6] = 5; rb_srs[6] = 1'b0; rb_missing_mask[6] = 4'b1001; rb_scale[6] = 1;
    // averages cleared in mid-stream and in the update pass
    rb_index[7] = 3; rb_srs[7] = 1'b1; rb_reset[7] = RESET_STREAM; rb_weight[7] = 1;
    rb_index[8] = 5; rb_srs[8] = 1'b0;
    rb_index[9] = 3; rb_srs[9] = 1'b1; rb_reset[9] = RESET_PASS; rb_weight[9] = 3;
    rb_index[10] = 3; rb_srs[10] = 1'b0; rb_scale[10] = 15;
    rb_index[11] = 10; rb_srs[11] = 1'b1; rb_kind[11] = TIED;
    rb_index[12] = 23; rb_srs[12] = 1'b1; rb_kind[12] = SILENT;
    rb_index[13] = 10; rb_srs[13] = 1'b1; rb_kind[13] = FULL_SCALE; rb_missing_mask[13] = 4'b1110; rb_weight[13] = 0;
    rb_index[14] = 0; rb_srs[14] = 1'b1; rb_reset[14] = RESET_LATE;
    rb_index[15] = 10; rb_srs[15] = 1'b0; rb_reset[15] = RESET_PASS;
    rb_index[16] = 10; rb_srs[16] = 1'b0;
    rb_scale[17] = 7; rb_kind[17] = SATURATING;
    rb_index[18] = 23; rb_srs[18] = 1'b1; rb_kind[18] = FULL_SCALE; rb_weight[18] = 15;
    rb_missing_mask[19] = 4'b0111;
    // restarted pass against the next block's scratch writes, back to back
    rb_index[22] = 14; rb_srs[22] = 1'b1; rb_reset[22] = RESET_OVERLAP; rb_gap[22] = 0;
    rb_index[23] = 15; rb_srs[23] = 1'b1; rb_gap[23] = 0;

    for (int n = 0; n < RBS; n++) begin
      start_cycle[n] = (n == 0) ? FIRST_START : start_cycle[n - 1] + RB_CYCLES + rb_gap[n];
      make_partials(n);
    end
    clear_flags();
    for (int n = 0; n < RBS; n++) begin
      model_rb(n);
    end
    $display("scenario: %0d resource blocks, %0d MAC columns, %0d beam groups, %0d cycles an RB, last start at cycle %0d",
             RBS, MAC_COLUMNS, BEAM_GROUPS, RB_CYCLES, start_cycle[RBS - 1]);
  end

  // Drive starts, partials, settings and resets
  always @(posedge clk) begin
    longint t;
    int step;
    int k;
    int g;
    int b;
    cycle <= cycle + 1;
    rb_start <= 1'b0;
    average_reset <= 1'b0;
    psum_valid <= '0;
    psum_last <= '0;
    psum_data <= {PARTITIONS{48'($urandom) ^ (48'($urandom) << 24)}};
    section_ready <= ($urandom % 4) != 0;
    if (cycle == 10) rst_n <= 1'b1;
    for (int n = 0; n < RBS; n++) begin
      t = cycle - start_cycle[n] - PSUM_DELAY;
      if (cycle == start_cycle[n]) begin
        rb_start <= 1'b1;
        rb_tag <= {rb_time[n], rb_srs[n], 4'(rb_symbol[n]), 5'(rb_index[n])};
        rb_missing <= rb_missing_mask[n];
        $display("cycle %0d: start block %0d (RB %0d, %s)", cycle, n, rb_index[n], rb_srs[n] ? "SRS" : "no SRS");
      end
      if (t == 0) scale <= 4'(rb_scale[n]);
      if (t == 700) begin
        average_weight <= 4'(rb_weight[n]);
        if (rb_reset[n] == RESET_STREAM) begin
          average_reset <= 1'b1;
          $display("cycle %0d: AVERAGE_RESET in block %0d", cycle, n);
        end
      end
      if ((rb_reset[n] == RESET_PASS && t == LAST_PSUM + RESET_PASS_OFFSET) ||
          (rb_reset[n] == RESET_LATE && t == LAST_PSUM + RESET_LATE_OFFSET) ||
          (rb_reset[n] == RESET_OVERLAP && t == RB_CYCLES + RESET_OVERLAP_OFFSET)) begin
        average_reset <= 1'b1;
        $display("cycle %0d: AVERAGE_RESET after block %0d", cycle, n);
      end
      if (t >= 0 && t < RB_CYCLES) begin
        step = int'(t % SC_CYCLES);
        k = int'((t / SC_CYCLES) % SUBCARRIERS);
        g = int'(t / GROUP_CYCLES);
        if (step < ((g == BEAM_GROUPS - 1) ? LAST_GROUP_BEAMS : MAC_COLUMNS)) begin
          b = MAC_COLUMNS * g + step;
          for (int p = 0; p < PARTITIONS; p++) begin
            if (!rb_missing_mask[n][p]) begin
              psum_valid[p] <= 1'b1;
              psum_data[p] <= {24'(partial_imag[n][p][b][k]), 24'(partial_real[n][p][b][k])};
              psum_beam[p] <= 5'(b);
              psum_sc[p] <= 4'(k);
              psum_last[p] <= (b == BEAMS - 1) && (k == SUBCARRIERS - 1);
            end
          end
          if (b == BEAMS - 1 && k == SUBCARRIERS - 1) last_psum_cycle[n] = cycle + 1;
        end
      end
    end
  end

  // Check the beam bank of each resource block once its last write is in
  int banks_checked = 0;
  int bank_wait = 0;
  bit bank_pending = 1'b0;
  bit bank_written;

  always @(posedge clk) begin
    logic [63:0] stored;
    logic [63:0] model;
    int n;
    int bank_errors;
    if (rst_n && dut.u_beam_sum.rb_done) begin
      bank_pending = 1'b1;
      bank_written = dut.u_beam_sum.rb_bank;
      bank_wait = 4;
    end else if (bank_pending) begin
      bank_wait--;
    end
    if (bank_pending && bank_wait == 0) begin
      bank_pending = 1'b0;
      n = banks_checked;
      bank_errors = 0;
      for (int b = 0; b < BEAMS; b++) begin
        for (int k = 0; k < SUBCARRIERS; k += 2) begin
          model = {16'(beam_value(n, b, k + 1, 1'b1)), 16'(beam_value(n, b, k + 1, 1'b0)),
                   16'(beam_value(n, b, k, 1'b1)), 16'(beam_value(n, b, k, 1'b0))};
          stored = bank_written ? dut.u_beam_sum.g_bank[1].u_ram.u_macro.mem[b * 6 + k / 2]
                                : dut.u_beam_sum.g_bank[0].u_ram.u_macro.mem[b * 6 + k / 2];
          if (stored !== model) begin
            if (bank_errors < 4) begin
              $error("block %0d bank %0d beam %0d subcarrier %0d: %h, expected %h", n, bank_written, b, k, stored, model);
            end
            bank_errors++;
          end
        end
      end
      $display("cycle %0d: block %0d bank %0d checked, %0d bad words", cycle, n, bank_written, bank_errors);
      errors += bank_errors;
      banks_checked++;
    end
  end

  // Check every section word
  int section = 0;
  int word = 0;
  int offered = 0;
  bit was_valid = 1'b0;

  always @(posedge clk) begin
    longint latency;
    if (rst_n && section_valid && section_first && !was_valid && offered < RBS) begin
      latency = cycle - last_psum_cycle[offered];
      if (latency > max_latency) max_latency = latency;
      if (latency < min_latency) min_latency = latency;
      $display("cycle %0d: section %0d offered, %0d cycles after its last partial", cycle, offered, latency);
      offered++;
    end
    was_valid = section_valid && section_first;
    if (rst_n && cycle > 12) begin
      if ($isunknown({section_valid, section_first, section_last})) begin
        $error("control output unknown at cycle %0d", cycle);
        errors++;
      end
    end
    if (rst_n && section_valid && section_ready) begin
      if (section >= RBS) begin
        $error("unexpected section word at cycle %0d", cycle);
        errors++;
      end else begin
        if (section_first != (word == 0) || section_last != (word == SECTION_WORDS - 1)) begin
          $error("section %0d word %0d: first %b last %b", section, word, section_first, section_last);
          errors++;
        end
        if (section_data !== expected[section][word]) begin
          $error("section %0d word %0d: got %h expected %h", section, word, section_data, expected[section][word]);
          errors++;
        end
        if (word == SECTION_WORDS - 1) begin
          // The next block but one writes this bank again, so the section must
          // be out within one RB of its last partial
          if (cycle - last_psum_cycle[section] > max_finish) max_finish = cycle - last_psum_cycle[section];
          if (cycle - last_psum_cycle[section] >= RB_CYCLES) begin
            $error("section %0d finished %0d cycles after its last partial", section, cycle - last_psum_cycle[section]);
            errors++;
          end
          word = 0;
          section++;
        end else begin
          word++;
        end
      end
    end
  end

  // Check the stored averages and lists at the end
  initial begin
    logic [127:0] stored;
    logic [45:0] stored_list;
    wait (cycle == start_cycle[RBS - 1] + 2 * RB_CYCLES);
    if (section != RBS) begin
      $error("%0d of %0d sections received", section, RBS);
      errors++;
    end
    for (int r = 0; r < RBS_PER_SYMBOL; r++) begin
      if (dut.u_power_avg.average_valid[r] !== model_average_valid[r]) begin
        $error("RB %0d average valid %b, expected %b", r, dut.u_power_avg.average_valid[r], model_average_valid[r]);
        errors++;
      end
      if (dut.u_beam_select.list_valid[r] !== model_list_valid[r]) begin
        $error("RB %0d list valid %b, expected %b", r, dut.u_beam_select.list_valid[r], model_list_valid[r]);
        errors++;
      end
      if (model_average_valid[r]) begin
        for (int b = 0; b < BEAMS; b++) begin
          stored = dut.u_power_avg.u_ram.u_macro.mem[8*r + b/4];
          if (stored[32*(b%4) +: 32] !== 32'(model_average[r][b])) begin
            $error("RB %0d beam %0d average %h, expected %h", r, b, stored[32*(b%4) +: 32], 32'(model_average[r][b]));
            errors++;
          end
        end
      end
      if (model_list_valid[r]) begin
        stored_list = dut.u_beam_select.u_ram.u_macro.mem[r];
        for (int j = 0; j < SELECTED_BEAMS; j++) begin
          if (stored_list[5*j +: 5] !== 5'(model_list[r][j])) begin
            $error("RB %0d list entry %0d is beam %0d, expected %0d", r, j, stored_list[5*j +: 5], model_list[r][j]);
            errors++;
          end
        end
        if (stored_list[45:40] !== 6'b000001) begin
          $error("RB %0d list word flags %b", r, stored_list[45:40]);
          errors++;
        end
      end
    end
    if (banks_checked != RBS) begin
      $error("%0d of %0d beam banks checked", banks_checked, RBS);
      errors++;
    end
    $display("latency from last partial to first section word: %0d to %0d cycles", min_latency, max_latency);
    $display("latency from last partial to last section word: at most %0d cycles", max_finish);
    if (errors == 0) begin
      $display("PASS beam_path_tb: %0d sections", section);
    end else begin
      $display("FAIL beam_path_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
