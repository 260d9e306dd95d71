// Slice testbench with synchronizers that settle at random
`timescale 1ns / 1ps

module settle_tb;

  // The slice testbench with its stimulus, model and checks. The file list
  // gives it the random settling synchronizer in place of the RTL one.
  bsr_tb bench ();

  // Watch the bank return of every partition after its port reset
  logic [3:0] early_ready;

  bank_return_check u_check0 (
    .port_clk   (bench.port_clk[0]),
    .rst_port_n (bench.rst_port_n[0]),
    .rx_tready  (bench.rx_tready[0]),
    .test_mode  (bench.test_mode),
    .core_busy  (bench.dut.u_part0.u_grid_banks.core_busy),
    .early      (early_ready[0])
  );

  bank_return_check u_check1 (
    .port_clk   (bench.port_clk[1]),
    .rst_port_n (bench.rst_port_n[1]),
    .rx_tready  (bench.rx_tready[1]),
    .test_mode  (bench.test_mode),
    .core_busy  (bench.dut.u_part1.u_grid_banks.core_busy),
    .early      (early_ready[1])
  );

  bank_return_check u_check2 (
    .port_clk   (bench.port_clk[2]),
    .rst_port_n (bench.rst_port_n[2]),
    .rx_tready  (bench.rx_tready[2]),
    .test_mode  (bench.test_mode),
    .core_busy  (bench.dut.u_part2.u_grid_banks.core_busy),
    .early      (early_ready[2])
  );

  bank_return_check u_check3 (
    .port_clk   (bench.port_clk[3]),
    .rst_port_n (bench.rst_port_n[3]),
    .rx_tready  (bench.rx_tready[3]),
    .test_mode  (bench.test_mode),
    .core_busy  (bench.dut.u_part3.u_grid_banks.core_busy),
    .early      (early_ready[3])
  );

  for (genvar n = 0; n < 4; n++) begin : g_report
    always @(posedge early_ready[n]) begin
      bench.fail($sformatf("rx%0d_tready rose after its port reset while the core still held a bank", n));
    end
  end

endmodule
