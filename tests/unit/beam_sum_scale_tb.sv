// Beam summation SCALE change unit testbench
`timescale 1ps / 1ps

module beam_sum_scale_tb;

  import bsr_pkg::*;

  localparam int STREAM = 12;
  localparam int LEAD = 4;
  localparam int DRAIN = 12;
  localparam int MAX_REPORTS = 3;

  // partial-sum kinds
  localparam int RANDOM = 0;
  localparam int SATURATING = 1;
  localparam int SMALL = 2;
  localparam int KINDS = 3;

  logic clk = 1'b0;
  real core_period_ns;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scale = '0;
  logic rb_start = 1'b0;
  logic [TAG_WIDTH-1:0] rb_tag = '0;
  logic [PARTITIONS-1:0] rb_missing = '0;
  logic [PARTITIONS-1:0] psum_valid = '0;
  logic [PARTITIONS-1:0][47:0] psum_data = '0;
  logic [PARTITIONS-1:0][4:0] psum_beam = '0;
  logic [PARTITIONS-1:0][3:0] psum_sc = '0;
  logic [PARTITIONS-1:0] psum_last = '0;
  logic sample_valid;
  logic [4:0] sample_beam;
  logic [$clog2(MAC_COLUMNS)-1:0] sample_lane;
  logic [3:0] sample_sc;
  logic signed [15:0] sample_real;
  logic signed [15:0] sample_imag;
  logic [TAG_WIDTH-1:0] current_tag;
  logic [PARTITIONS-1:0] current_missing;
  logic rb_done;
  logic rb_bank;
  logic read_enable = 1'b0;
  logic read_bank = 1'b0;
  logic [7:0] read_address = '0;
  logic [63:0] read_data;

  beam_sum dut (.*);

  // Start the core clock at the grade's period
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns) || core_period_ns <= 0.0) begin
      $fatal(1, "beam_sum_scale_tb: no positive +period_ns given");
    end
    $display("beam_sum_scale_tb: core clock period %0.4f ns", core_period_ns);
    forever #(core_period_ns * 1000.0 / 2.0) clk = ~clk;
  end

  // Count rising edges; after edge P the count is P
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Collect every beam value with the edge that registered it
  logic signed [15:0] got_real[$];
  logic signed [15:0] got_imag[$];
  logic [4:0] got_beam[$];
  logic [3:0] got_sc[$];
  longint got_cycle[$];

  always @(posedge clk) begin
    if (rst_n && sample_valid) begin
      got_real.push_back(sample_real);
      got_imag.push_back(sample_imag);
      got_beam.push_back(sample_beam);
      got_sc.push_back(sample_sc);
      got_cycle.push_back(cycle);
    end
  end

  // Expected values of one stream
  longint sum_real[STREAM];
  longint sum_imag[STREAM];
  logic [PARTITIONS-1:0] valid_mask[STREAM];
  logic [PARTITIONS-1:0][23:0] partial_real[STREAM];
  logic [PARTITIONS-1:0][23:0] partial_imag[STREAM];
  logic [4:0] value_beam[STREAM];
  logic [3:0] value_sc[STREAM];
  int issue_at[STREAM];
  longint issue_cycle[STREAM];

  int errors = 0;
  int streams = 0;
  longint values = 0;
  longint telling = 0;

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic longint rounding_of(int n);
    return (n == 0) ? 0 : (longint'(1) << (n - 1));
  endfunction

  // Beam value with the constant of one scale and the shift of another
  function automatic longint beam_value(longint sum, int constant_scale, int shift_scale);
    return sat16((sum + rounding_of(constant_scale)) >>> shift_scale);
  endfunction

  function automatic int random_partial(int kind, int old_scale, int new_scale);
    int bits;
    case (kind)
      SATURATING: bits = random_range(21, 23);
      SMALL: bits = random_range(0, ((old_scale > new_scale) ? old_scale : new_scale) + 2);
      default: bits = random_range(0, 23);
    endcase
    if (bits > 23) bits = 23;
    return random_range(-(1 << bits), (1 << bits) - 1);
  endfunction

  // Print the first few errors of each pair
  int pair_errors = 0;

  function automatic void report(string message);
    errors++;
    pair_errors++;
    if (pair_errors <= MAX_REPORTS) $display("ERROR %s", message);
  endfunction

  // Plan the partial sums and their cycles, dense or with idle gaps
  function automatic int plan_stream(int kind, bit gapped, int old_scale, int new_scale);
    int span;
    span = 0;
    for (int i = 0; i < STREAM; i++) begin
      issue_at[i] = span + ((gapped && i > 0) ? random_range(0, 3) : 0);
      span = issue_at[i] + 1;
      valid_mask[i] = 4'($urandom);
      if (valid_mask[i] == '0) valid_mask[i][random_range(0, PARTITIONS - 1)] = 1'b1;
      value_beam[i] = 5'($urandom);
      value_sc[i] = 4'(random_range(0, SUBCARRIERS - 1));
      sum_real[i] = 0;
      sum_imag[i] = 0;
      for (int p = 0; p < PARTITIONS; p++) begin
        int real_part;
        int imag_part;
        real_part = random_partial(kind, old_scale, new_scale);
        imag_part = random_partial(kind, old_scale, new_scale);
        partial_real[i][p] = 24'(real_part);
        partial_imag[i][p] = 24'(imag_part);
        if (valid_mask[i][p]) begin
          sum_real[i] += real_part;
          sum_imag[i] += imag_part;
        end
      end
    end
    return span;
  endfunction

  // Run one stream, writing the new scale at an offset from its first value
  task automatic run_stream(int old_scale, int new_scale, int offset, int kind, bit gapped,
                            output int switch_index, output bit written);
    int span;
    int next;
    longint base;
    longint change_cycle;
    string pair;
    string shape;
    string sums;
    bit seen_new_only;

    span = plan_stream(kind, gapped, old_scale, new_scale);
    if (gapped) shape = "gapped";
    else shape = "dense";
    if (kind == SATURATING) sums = "saturating";
    else if (kind == SMALL) sums = "small";
    else sums = "random";
    pair = $sformatf("scale %0d -> %0d, %s %s stream, write at %0d", old_scale, new_scale, shape, sums, offset);

    // Settle on the old scale with the datapath idle
    @(negedge clk);
    scale = 4'(old_scale);
    repeat (LEAD) @(negedge clk);
    got_real.delete();
    got_imag.delete();
    got_beam.delete();
    got_sc.delete();
    got_cycle.delete();

    // Drive the stream, and the new scale at its offset
    base = cycle + LEAD;
    change_cycle = -1;
    next = 0;
    while (cycle < base + span + DRAIN) begin
      if (cycle - base == offset) begin
        scale = 4'(new_scale);
        change_cycle = cycle;
      end
      if (next < STREAM && cycle - base == issue_at[next]) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          psum_valid[p] = valid_mask[next][p];
          psum_data[p] = {partial_imag[next][p], partial_real[next][p]};
          psum_beam[p] = valid_mask[next][p] ? value_beam[next] : 5'($urandom);
          psum_sc[p] = valid_mask[next][p] ? value_sc[next] : 4'($urandom);
        end
        issue_cycle[next] = cycle;
        next++;
      end else begin
        psum_valid = '0;
        psum_data = {PARTITIONS{48'($urandom) ^ (48'($urandom) << 24)}};
        psum_beam = {PARTITIONS{5'($urandom)}};
        psum_sc = {PARTITIONS{4'($urandom)}};
      end
      @(negedge clk);
    end
    psum_valid = '0;
    written = change_cycle >= 0;
    if (!written) change_cycle = cycle + 1000;

    // Check every value against the old and the new scale, in order
    streams++;
    switch_index = STREAM;
    seen_new_only = 1'b0;
    if (got_real.size() != STREAM) begin
      report($sformatf("%s: %0d values out, %0d in", pair, got_real.size(), STREAM));
    end
    for (int i = 0; i < STREAM && i < got_real.size(); i++) begin
      longint old_real;
      longint old_imag;
      longint new_real;
      longint new_imag;
      bit is_old;
      bit is_new;
      values++;
      old_real = beam_value(sum_real[i], old_scale, old_scale);
      old_imag = beam_value(sum_imag[i], old_scale, old_scale);
      new_real = beam_value(sum_real[i], new_scale, new_scale);
      new_imag = beam_value(sum_imag[i], new_scale, new_scale);
      is_old = (longint'(got_real[i]) == old_real) && (longint'(got_imag[i]) == old_imag);
      is_new = (longint'(got_real[i]) == new_real) && (longint'(got_imag[i]) == new_imag);
      if (is_old != is_new) telling++;
      if (got_beam[i] !== value_beam[i] || got_sc[i] !== value_sc[i]) begin
        report($sformatf("%s, value %0d: beam %0d subcarrier %0d, expected beam %0d subcarrier %0d",
                         pair, i, got_beam[i], got_sc[i], value_beam[i], value_sc[i]));
      end
      if (!is_old && !is_new) begin
        string mixed;
        mixed = "";
        if (longint'(got_real[i]) == beam_value(sum_real[i], old_scale, new_scale)
            && longint'(got_imag[i]) == beam_value(sum_imag[i], old_scale, new_scale)) begin
          mixed = ", the old scale's constant with the new shift";
        end else if (longint'(got_real[i]) == beam_value(sum_real[i], new_scale, old_scale)
                     && longint'(got_imag[i]) == beam_value(sum_imag[i], new_scale, old_scale)) begin
          mixed = ", the new scale's constant with the old shift";
        end
        report($sformatf("%s, value %0d (sum %0d, %0d): got %0d, %0d, old scale gives %0d, %0d, new scale gives %0d, %0d%s",
                         pair, i, sum_real[i], sum_imag[i], got_real[i], got_imag[i],
                         old_real, old_imag, new_real, new_imag, mixed));
      end else if (is_old && !is_new && seen_new_only) begin
        report($sformatf("%s, value %0d: old scale after a value of the new one", pair, i));
      end
      if (is_new && !is_old && !seen_new_only) begin
        seen_new_only = 1'b1;
        switch_index = i;
      end

      // A value that came after the write takes the new scale, and one that
      // left before it takes the old
      if (issue_cycle[i] >= change_cycle && !is_new) begin
        report($sformatf("%s, value %0d: sent after the write, but not of the new scale", pair, i));
      end
      if (got_cycle[i] <= change_cycle && !is_old) begin
        report($sformatf("%s, value %0d: out before the write, but not of the old scale", pair, i));
      end
    end
  endtask

  // Sweep the write over every cycle of a stream, dense and gapped
  task automatic sweep_pair(int old_scale, int new_scale);
    int first_errors;
    int first_streams;
    int first_switch;
    int last_switch;
    longint first_values;
    longint first_telling;
    first_errors = errors;
    pair_errors = 0;
    first_streams = streams;
    first_values = values;
    first_telling = telling;
    first_switch = STREAM;
    last_switch = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = -3; offset <= 4 * STREAM + DRAIN; offset++) begin
        int switch_index;
        bit written;
        if (pass == 0 && offset > STREAM + 6) break;
        run_stream(old_scale, new_scale, offset, (offset + pass + KINDS) % KINDS, pass == 1, switch_index, written);
        if (!written) break;
        if (switch_index < first_switch) first_switch = switch_index;
        if (switch_index > last_switch) last_switch = switch_index;
      end
    end
    $display("scale %0d -> %0d: %0d streams, %0d values, %0d tell the scales apart, switch after %0d to %0d values, %0d errors",
             old_scale, new_scale, streams - first_streams, values - first_values, telling - first_telling,
             first_switch, last_switch, errors - first_errors);
  endtask

  // Main sequence
  initial begin
    int seed;
    int pairs;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("beam_sum_scale_tb: seed %0d, %0d values a stream", seed, STREAM);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Named pairs, both ways, then random ones
    sweep_pair(11, 9);
    sweep_pair(7, 1);
    sweep_pair(0, 4);
    sweep_pair(15, 0);
    sweep_pair(9, 11);
    sweep_pair(1, 7);
    sweep_pair(4, 0);
    sweep_pair(0, 15);
    pairs = 8;
    while (pairs < 16) begin
      int old_scale;
      int new_scale;
      old_scale = random_range(0, 15);
      new_scale = random_range(0, 15);
      if (old_scale != new_scale) begin
        sweep_pair(old_scale, new_scale);
        pairs++;
      end
    end

    if (errors == 0 && telling > 0) begin
      $display("PASS beam_sum_scale_tb: %0d pairs, %0d streams, %0d values", pairs, streams, values);
    end else begin
      $display("FAIL beam_sum_scale_tb: %0d errors in %0d streams, %0d values tell the scales apart",
               errors, streams, telling);
    end
    $finish;
  end

endmodule
