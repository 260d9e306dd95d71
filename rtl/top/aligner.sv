// Resource-block aligner
module aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // settings and state
  input  logic [63:0] air_time,
  input  logic [3:0]  enable,
  input  logic [3:0]  port_up,
  input  logic [15:0] timeout,
  input  logic [31:0] horizon,
  input  logic        codebook_pending,
  output logic        codebook_window,

  // partition offers, from the boundary registers
  input  logic [3:0]  bank_ready,
  input  logic [73:0] bank_tag [4],

  // commands, one register ahead of the boundary registers
  output logic [3:0]  rb_start,
  output logic [3:0]  bank_drop,
  output logic        start,
  output logic [73:0] start_tag,
  output logic [3:0]  start_missing,
  output logic [63:0] start_air_time,

  // counter events
  output logic [3:0]  missing,
  output logic [3:0]  stale_dropped,
  output logic [3:0]  ahead_dropped
);

  // Commands to one partition are kept this many cycles apart. It covers
  // the 8-cycle rule and the loop through both boundary registers, so a
  // partition's bank_ready is trusted again only after it has seen the
  // command.
  localparam int BLACKOUT = 11;
  localparam int KEY_WIDTH = 69;
  localparam int SINCE_WIDTH = 11;
  localparam logic [SINCE_WIDTH-1:0] SINCE_MAX = '1;
  localparam logic [SINCE_WIDTH-1:0] START_SPACING = SINCE_WIDTH'(bsr_pkg::RB_CYCLES);
  localparam logic [SINCE_WIDTH-1:0] CODEBOOK_SPACING = SINCE_WIDTH'(bsr_pkg::RB_CYCLES + 32);

  logic [KEY_WIDTH-1:0]   key [4];
  logic [63:0]            ahead_limit;
  logic [3:0]             offered;
  logic [3:0]             older [4];
  logic [3:0]             stale_seen;
  logic [3:0]             ahead_seen;
  logic [KEY_WIDTH-1:0]   last_key;
  logic                   last_valid;

  logic [3:0]             blackout [4];
  logic                   settle;
  logic [SINCE_WIDTH-1:0] since_start;
  logic [15:0]            wait_count;

  logic [3:0]             taking_part;
  logic [3:0]             offer;
  logic [3:0]             stale;
  logic [3:0]             ahead;
  logic [3:0]             idle_drop;
  logic [3:0]             candidate;
  logic [3:0]             oldest;
  logic                   all_offer;
  logic                   timed_out;
  logic                   can_start;
  logic [1:0]             first_index;

  // Order tags by timestamp, then by RB index
  for (genvar n = 0; n < 4; n++) begin : g_key
    assign key[n] = {bank_tag[n][73:10], bank_tag[n][4:0]};
  end

  // ---------------------------------------------------------------------
  // Compare stage

  // Precompute the ahead limit a cycle early to keep the adder off the
  // compare path.
  always_ff @(posedge clk) begin
    ahead_limit <= air_time + {32'd0, horizon};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offered <= '0;
    end else begin
      offered <= bank_ready;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_compare
    always_ff @(posedge clk) begin
      stale_seen[i] <= last_valid && (key[i] <= last_key);
      ahead_seen[i] <= (bank_tag[i][73:10] > ahead_limit);
    end

    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_other
        always_ff @(posedge clk) begin
          older[i][j] <= (key[i] < key[j]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Decision stage

  assign taking_part = enable & port_up;

  for (genvar n = 0; n < 4; n++) begin : g_offer
    assign offer[n] = offered[n] && (blackout[n] == 4'd0) && !settle;
    // A partition not taking part has its bank returned before the stale
    // and ahead rules, and counted nowhere
    assign idle_drop[n] = offer[n] && !taking_part[n];
    assign stale[n] = offer[n] && taking_part[n] && stale_seen[n];
    assign ahead[n] = offer[n] && taking_part[n] && !stale_seen[n] && ahead_seen[n];
    assign candidate[n] = offer[n] && !stale_seen[n] && !ahead_seen[n] && taking_part[n];
  end

  // Keep every candidate that no other candidate is older than
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      oldest[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (candidate[j] && older[j][i]) begin
          oldest[i] = 1'b0;
        end
      end
    end
  end

  assign all_offer = ((candidate | ~taking_part) == 4'hF) && (|candidate);
  assign timed_out = (wait_count >= timeout) && (|candidate);
  assign can_start = (since_start >= START_SPACING) && !codebook_pending && (all_offer || timed_out);

  always_comb begin
    first_index = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (oldest[n]) begin
        first_index = 2'(n);
      end
    end
  end

  // Commands and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_start <= '0;
      bank_drop <= '0;
      start <= 1'b0;
      missing <= '0;
      stale_dropped <= '0;
      ahead_dropped <= '0;
      settle <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      rb_start <= can_start ? oldest : 4'd0;
      bank_drop <= stale | ahead | idle_drop;
      start <= can_start;
      missing <= can_start ? (taking_part & ~oldest) : 4'd0;
      stale_dropped <= stale;
      ahead_dropped <= ahead;
      settle <= can_start;
      if (can_start) begin
        last_valid <= 1'b1;
      end
    end
  end

  // Gate the start record between starts
  logic start_clk;

  bsr_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (can_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    last_key <= key[first_index];
    start_tag <= bank_tag[first_index];
    start_missing <= ~oldest;
    start_air_time <= air_time;
  end

  // Command spacing per partition
  for (genvar n = 0; n < 4; n++) begin : g_blackout
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blackout[n] <= '0;
      end else if ((can_start && oldest[n]) || stale[n] || ahead[n] || idle_drop[n]) begin
        blackout[n] <= 4'(BLACKOUT);
      end else if (blackout[n] != 4'd0) begin
        blackout[n] <= blackout[n] - 1'b1;
      end
    end
  end

  // Cycles since the last start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= SINCE_MAX;
    end else if (can_start) begin
      since_start <= SINCE_WIDTH'(1);
    end else if (since_start != SINCE_MAX) begin
      since_start <= since_start + 1'b1;
    end
  end

  assign codebook_window = (since_start >= CODEBOOK_SPACING);

  // Cycles since a partition taking part first offered without a start
  always_ff @(posedge clk) begin
    if (!rst_n || can_start || !(|candidate)) begin
      wait_count <= '0;
    end else if (wait_count != 16'hFFFF) begin
      wait_count <= wait_count + 1'b1;
    end
  end

endmodule
