// Aligner offers against port state
module aligner_port_down_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] offer,
  input logic [3:0] port_up
);

  // Port-down cycles count only once every port has been up since the last
  // core reset, so that the bring-up after a reset is left out
  bit in_service;
  int down_cycles;
  int port_down_cycles [4];
  int offers_while_down;

  initial begin
    in_service = 1'b0;
    down_cycles = 0;
    port_down_cycles = '{0, 0, 0, 0};
    offers_while_down = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      in_service = 1'b0;
    end else begin
      // Flag every offer from a port that is down
      if ((offer & ~port_up) != 4'd0) begin
        offers_while_down++;
        $display("[%0t] ERROR: aligner offer %b from a port that is down (port_up %b)", $time, offer, port_up);
      end

      // Count cycles with a port down
      if (port_up == 4'hF) in_service = 1'b1;
      if (in_service && port_up != 4'hF) begin
        down_cycles++;
        for (int n = 0; n < 4; n++) begin
          if (!port_up[n]) port_down_cycles[n]++;
        end
      end
    end
  end

endmodule
