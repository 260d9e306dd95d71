// Netlist join with a clashing helper module
`timescale 1ns/1ps
module netlist_join_tb;

  logic a = 1'b0;
  logic y;
  logic z;

  bsr_top dut (
    .a (a),
    .y (y),
    .z (z)
  );

  // Expect the level's buffer and the block's inverter, each from its own netlist
  initial begin
    for (int value = 0; value < 2; value++) begin
      a = value[0];
      #1;
      $display("netlist join: a %b, level helper gives %b, block helper gives %b", a, z, y);
      if (z !== a || y !== ~a) begin
        $display("NETLIST JOIN FAIL: a helper module was taken from the other netlist");
        $fatal(1, "netlist join failed");
      end
    end
    $display("NETLIST JOIN PASS");
    $finish;
  end

endmodule
