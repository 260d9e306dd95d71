// Event counter
module event_counter #(
  parameter int WIDTH = 16,
  parameter bit WRAP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  logic at_limit;

  assign at_limit = !WRAP && (&count);

  // Clear wins over a same-cycle increment
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else if (increment && !at_limit) begin
      count <= count + 1'b1;
    end
  end

endmodule
