// Level netlist with a buffer helper
module helper (a, y);
  input a;
  output y;
  assign y = a;
endmodule

module bsr_top (a, y, z);
  input a;
  output y;
  output z;
  wire w;
  helper u_helper (.a(a), .y(w));
  bsr_partition u_part0 (.a(w), .y(y));
  assign z = w;
endmodule
