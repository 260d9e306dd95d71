// Bank handshake, port side
module bank_control_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       core_rst_n,

  // core side, synchronized
  input  logic [1:0] core_toggle,
  input  logic [1:0] core_busy,
  input  logic       core_up,

  // bank hand-over from the ingress
  input  logic       pass,
  input  logic       pass_bank,

  output logic [1:0] port_toggle,
  output logic       port_up,
  output logic       link_up,
  output logic [1:0] bank_free
);

  logic [2:0] idle_count;
  logic       loaded;
  logic       up_delay;

  // Count port cycles with the core side up and holding no bank
  logic core_idle;

  assign core_idle = core_up & (core_busy == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= '0;
      loaded <= 1'b0;
      up_delay <= 1'b0;
      port_up <= 1'b0;
    end else begin
      if (!core_idle) begin
        idle_count <= '0;
      end else if (idle_count != 3'd4) begin
        idle_count <= idle_count + 3'd1;
      end
      if (idle_count == 3'd4) begin
        loaded <= 1'b1;
      end
      up_delay <= loaded;
      port_up <= up_delay;
    end
  end

  // Keep the toggles through a port reset, since the core may still read a
  // bank. They are cleared only while both sides are in reset, when the core
  // side will load them again before it comes up.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!core_rst_n) begin
        port_toggle <= '0;
      end
    end else if (!loaded) begin
      if (idle_count == 3'd4) begin
        port_toggle <= core_toggle;
      end
    end else if (pass) begin
      port_toggle[pass_bank] <= ~port_toggle[pass_bank];
    end
  end

  assign link_up = port_up & core_up & core_rst_n;
  assign bank_free = port_up ? ~(port_toggle ^ core_toggle) : 2'b00;

endmodule
