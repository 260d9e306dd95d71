// Simulation model of fakeram_32x46
module fakeram_32x46 (
  output logic [46-1:0] rd_out,
  input  logic [5-1:0] addr_in,
  input  logic          we_in,
  input  logic [46-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [46-1:0] mem [0:32-1];

  // Read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
