// Pulse crossing by toggle
module bsr_toggle_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_q;

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_toggle <= 1'b0;
    end else if (src_pulse) begin
      src_toggle <= ~src_toggle;
    end
  end

  bsr_sync u_sync (
    .clk      (dst_clk),
    .async_in (src_toggle),
    .sync_out (dst_toggle)
  );

  // Load the toggle during reset so that no pulse is seen on release
  always_ff @(posedge dst_clk) begin
    dst_toggle_q <= dst_toggle;
  end

  assign dst_pulse = dst_rst_n & (dst_toggle ^ dst_toggle_q);

endmodule
