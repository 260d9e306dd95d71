// Netlist with a cell of an unknown kind
module unknown_cell(clk, a, y);
  input clk;
  input a;
  output y;
  wire q;
  DFFHQNx1_ASAP7_75t_R \u_unit.q_reg  (
    .QN(q),
    .CLK(clk),
    .D(a)
  );
  MYSTERYx1_ASAP7_75t_R _1_ (
    .Z(y),
    .A(q)
  );
endmodule
