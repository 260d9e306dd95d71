// Two-flop synchronizer with random settling
`timescale 1ns / 1ps

module bsr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // A crossing may take up to one core period to arrive, so a bit
  // that changed less than that before an edge is taken at that edge or at
  // the next, at random
  realtime window;
  realtime changed_at[WIDTH];
  logic [WIDTH-1:0] last_in;
  logic [WIDTH-1:0] settle;
  logic [31:0] state;
  int late_count;
  int crossing_count;

  function automatic bit has(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Seed each instance from the run's seed and its own path
  initial begin
    int seed;
    string path;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", window)) begin
      $fatal(1, "bsr_sync_settle: no +period_ns given");
    end
    path = $sformatf("%m");
    state = 32'h811C_9DC5 ^ 32'(seed);
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ 32'(path[i])) * 32'h0100_0193;
    end
    if (state == 0) state = 32'h1;
    for (int i = 0; i < WIDTH; i++) changed_at[i] = -1.0e6;
    last_in = async_in;
    late_count = 0;
    crossing_count = 0;

    // Keep pin inputs and the top's same-clock port_up exact, since they do
    // not cross between clocks
    settle = '1;
    if (has(path, "u_core_reset_port")) settle = '0;
    if (has(path, "u_port_up_sync") && !has(path, "u_grid_banks")) settle = '0;
    if (has(path, "u_cfg_sync")) settle[0] = 1'b0;
  end

  // Note when each bit changes
  always @(async_in) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] !== last_in[i]) begin
        changed_at[i] = $realtime;
        if (settle[i]) crossing_count++;
      end
    end
    last_in = async_in;
  end

  // Take each bit now or one edge later
  always_ff @(posedge clk) begin
    logic [31:0] next;
    bit late;

    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    state <= next;
    for (int i = 0; i < WIDTH; i++) begin
      late = settle[i] && async_in[i] !== stage1[i] && $realtime - changed_at[i] < window && next[i];
      if (late) late_count++;
      else stage1[i] <= async_in[i];
    end
    stage2 <= stage1;
  end

  assign sync_out = stage2;

  // Report how many changes were taken late
  final begin
    if (crossing_count > 0) $display("settle: %m took %0d of %0d changes an edge late", late_count, crossing_count);
  end

endmodule
