// Core reset leaving the top and the partitions a cycle apart
`timescale 1ns / 1ps

module reset_order_tb;

  // The slice testbench with its stimulus, model and checks
  bsr_tb bench ();

  // Which synchronizers of rst_core_n are late: the top's (partitions
  // first), every partition's (top first), or partitions 0 and 2 (split)
  string order;
  bit top_late;
  bit [3:0] partition_late;
  int releases;

  initial begin
    releases = 0;
    if (!$value$plusargs("order=%s", order)) order = "partitions_first";
    case (order)
      "partitions_first": begin
        top_late = 1'b1;
        partition_late = 4'b0000;
      end
      "top_first": begin
        top_late = 1'b0;
        partition_late = 4'b1111;
      end
      "split": begin
        top_late = 1'b0;
        partition_late = 4'b0101;
      end
      default: begin
        top_late = 1'b0;
        partition_late = 4'b0000;
        bench.fail($sformatf("unknown order %s", order));
      end
    endcase
    $display("reset order: %s, top late %0d, partitions late %b", order, top_late, partition_late);
  end

  // Hold the first flop of each late synchronizer at 0 through the first core
  // edge after the release, as a flop that settles a cycle late would. The
  // flop keeps the forced 0 after the release until its next edge loads it.
  always @(posedge bench.rst_core_n) begin
    if (!bench.test_mode) begin
      if (top_late) force bench.dut.u_core_reset.stage1 = 1'b0;
      if (partition_late[0]) force bench.dut.u_part0.u_core_reset.stage1 = 1'b0;
      if (partition_late[1]) force bench.dut.u_part1.u_core_reset.stage1 = 1'b0;
      if (partition_late[2]) force bench.dut.u_part2.u_core_reset.stage1 = 1'b0;
      if (partition_late[3]) force bench.dut.u_part3.u_core_reset.stage1 = 1'b0;
      @(posedge bench.core_clk);
      #0.05;
      release bench.dut.u_core_reset.stage1;
      release bench.dut.u_part0.u_core_reset.stage1;
      release bench.dut.u_part1.u_core_reset.stage1;
      release bench.dut.u_part2.u_core_reset.stage1;
      release bench.dut.u_part3.u_core_reset.stage1;
    end
  end

  // Check that each level left reset in the cycle the order gives
  realtime top_rise;
  realtime partition_rise[4];

  always @(posedge bench.dut.core_rst_n) top_rise = $realtime;
  always @(posedge bench.dut.u_part0.core_rst_n) partition_rise[0] = $realtime;
  always @(posedge bench.dut.u_part1.core_rst_n) partition_rise[1] = $realtime;
  always @(posedge bench.dut.u_part2.core_rst_n) partition_rise[2] = $realtime;
  always @(posedge bench.dut.u_part3.core_rst_n) partition_rise[3] = $realtime;

  always @(posedge bench.rst_core_n) begin
    realtime released;
    if (!bench.test_mode) begin
      released = $realtime;
      releases++;
      repeat (24) @(posedge bench.core_clk);
      #0.1;
      for (int p = 0; p < 4; p++) begin
        int apart;
        int expected;
        apart = int'((partition_rise[p] - top_rise) / bench.core_period);
        expected = int'(partition_late[p]) - int'(top_late);
        if (top_rise < released || partition_rise[p] < released || apart != expected) begin
          bench.fail($sformatf("reset order: partition %0d left reset %0d cycles after the top, expected %0d",
                               p, apart, expected));
        end
      end
      $display("reset order: release %0d at %0.3f ns, top core logic out at %0.3f ns, partitions at %0.3f %0.3f %0.3f %0.3f ns",
               releases, released, top_rise, partition_rise[0], partition_rise[1], partition_rise[2],
               partition_rise[3]);
    end
  end

endmodule
