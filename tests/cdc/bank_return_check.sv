// Port N stays idle after its reset until the core has returned every bank
module bank_return_check (
  input  logic       port_clk,
  input  logic       rst_port_n,
  input  logic       rx_tready,
  input  logic       test_mode,
  input  logic [1:0] core_busy,
  output logic       early
);

  // No bank is passed while the port is down, so at the first ready after
  // the reset the core side must hold none
  bit waiting;
  int resets;
  int held_at_reset;

  initial begin
    waiting = 1'b0;
    early = 1'b0;
    resets = 0;
    held_at_reset = 0;
  end

  always @(negedge rst_port_n) begin
    if (!test_mode) begin
      waiting = 1'b1;
      resets++;
      if (core_busy != 2'b00) held_at_reset++;
    end
  end

  always @(posedge port_clk) begin
    if (waiting && rst_port_n && rx_tready) begin
      waiting = 1'b0;
      if (core_busy != 2'b00) early <= 1'b1;
    end
  end

  final begin
    if (resets > 1) begin
      $display("settle: %m saw %0d port resets, %0d of them while the core held a bank", resets, held_at_reset);
    end
  end

endmodule
