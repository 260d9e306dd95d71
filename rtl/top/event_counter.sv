// Event counter
module event_counter #(
  parameter int WIDTH = 16,
  parameter bit WRAP = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam logic [WIDTH-1:0] LAST_STEP = {{(WIDTH - 1){1'b1}}, 1'b0};

  logic at_limit;
  logic count_clk;

  // Gate the count between events
  bsr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || clear || (increment && !at_limit)),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // Clear wins over a same-cycle increment. The limit flag is set with the
  // step that reaches it, to keep its compare beside the adder, not in front.
  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      at_limit <= 1'b0;
    end else begin
      count <= count + 1'b1;
      at_limit <= !WRAP && (count == LAST_STEP);
    end
  end

endmodule
