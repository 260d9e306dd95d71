// Clock gate duty probe
module gate_duty_probe (
  input logic clk,
  input logic enable
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;
  longint unsigned openings = 0;
  logic            enable_last = 1'b0;

  // Count the cycles, the open cycles and the openings
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable) begin
      open_cycles <= open_cycles + 1;
    end
    if (enable && !enable_last) begin
      openings <= openings + 1;
    end
    enable_last <= enable;
  end

  final begin
    $display("DUTY %m %0d %0d %0d", open_cycles, openings, cycles);
  end

endmodule

bind bsr_clock_gate gate_duty_probe u_duty_probe (
  .clk    (clk),
  .enable (enable)
);
