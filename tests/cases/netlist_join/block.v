// Block netlist with an inverting helper of the same name
module helper(a, y);
  input a;
  output y;
  assign y = ~a;
endmodule

module bsr_partition (a, y);
  input a;
  output y;
  helper \u_helper.inverter  (.a(a), .y(y));
endmodule
