// Reset release in test mode
`timescale 1ns / 1ps

module test_reset_tb;

  localparam real PERIOD = 10.0;
  localparam int PORTS = 4;
  localparam int LIMIT = 200;

  // Cycles that the synchronizers add in functional mode, which test mode
  // bypasses: two flops, and for the core logic a delay line of 16 more
  localparam int PORT_SYNC = 2;
  localparam int CORE_SYNC = 18;
  localparam int CFG_SYNC = 2;

  logic clock;
  logic functional_clocks;
  logic idle_level;
  logic core_clk;
  logic cfg_clk;
  logic [PORTS-1:0] port_clk;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [PORTS-1:0] rst_port_n;
  logic test_mode;
  logic reg_req;
  logic [63:0] air_time;
  wire [PORTS-1:0] rx_tready;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire [63:0] tx_tdata;
  wire tx_tvalid;
  wire tx_tlast;
  wire [19:0] scan_out;

  // Run every clock pin from one waveform. Test mode takes the core clock
  // through the test muxes and holds the others low, so that both runs see
  // the same edges and differ only in test_mode.
  // With +idle_clocks=high the others are held high in test mode instead,
  // which the muxes must shut out as well.
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  assign core_clk = clock;
  assign cfg_clk = functional_clocks ? clock : idle_level;
  assign port_clk = {PORTS{functional_clocks ? clock : idle_level}};

  always @(posedge core_clk) air_time <= air_time + 64'd1;

  bsr_top dut (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .port_clk0   (port_clk[0]),
    .port_clk1   (port_clk[1]),
    .port_clk2   (port_clk[2]),
    .port_clk3   (port_clk[3]),
    .rst_port0_n (rst_port_n[0]),
    .rst_port1_n (rst_port_n[1]),
    .rst_port2_n (rst_port_n[2]),
    .rst_port3_n (rst_port_n[3]),
    .rx0_tdata   (64'd0),
    .rx0_tvalid  (1'b0),
    .rx0_tlast   (1'b0),
    .rx0_tready  (rx_tready[0]),
    .rx1_tdata   (64'd0),
    .rx1_tvalid  (1'b0),
    .rx1_tlast   (1'b0),
    .rx1_tready  (rx_tready[1]),
    .rx2_tdata   (64'd0),
    .rx2_tvalid  (1'b0),
    .rx2_tlast   (1'b0),
    .rx2_tready  (rx_tready[2]),
    .rx3_tdata   (64'd0),
    .rx3_tvalid  (1'b0),
    .rx3_tlast   (1'b0),
    .rx3_tready  (rx_tready[3]),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .reg_req     (reg_req),
    .reg_we      (1'b0),
    .reg_addr    (12'h000),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .air_time    (air_time),
    .tx_tdata    (tx_tdata),
    .tx_tvalid   (tx_tvalid),
    .tx_tlast    (tx_tlast),
    .tx_tready   (1'b1),
    .test_mode   (test_mode),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  // Release a reset 3 ns after a rising edge, away from both edges
  task automatic release_point();
    @(posedge clock);
    #3.0;
  endtask

  // Count rising edges from now until every port in the mask is ready
  task automatic count_ready(input logic [PORTS-1:0] mask, output int cycles);
    cycles = 0;
    while ((rx_tready & mask) !== mask && cycles < LIMIT) begin
      @(posedge clock);
      #1.0;
      cycles++;
    end
  endtask

  // Reset every domain, then release all together
  task automatic bring_up(bit mode);
    int cycles;

    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_port_n = '0;
    reg_req = 1'b0;
    #(3.0 * PERIOD);
    test_mode = mode;
    functional_clocks = !mode;
    repeat (30) @(posedge clock);
    release_point();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_port_n = '1;
    count_ready('1, cycles);
    if (cycles >= LIMIT) fail($sformatf("ports not ready %0d cycles after the resets, test_mode %0d", LIMIT, mode));
    else $display("test reset: test_mode %0d, every port ready %0d cycles after the resets", mode, cycles);
    repeat (40) @(posedge clock);
  endtask

  // Pulse one port reset and count the cycles until its port is ready again
  task automatic port_release(int port, output int cycles);
    @(posedge clock);
    #3.0;
    rst_port_n[port] = 1'b0;
    #0.1;
    if (rx_tready[port] !== 1'b0) fail($sformatf("rx%0d_tready did not fall at once on its reset", port));
    repeat (20) @(posedge clock);
    release_point();
    rst_port_n[port] = 1'b1;
    count_ready(PORTS'(1) << port, cycles);
    repeat (20) @(posedge clock);
  endtask

  // Pulse the core reset and count the cycles until every port is ready again
  task automatic core_release(output int cycles);
    release_point();
    rst_core_n = 1'b0;
    repeat (30) @(posedge clock);
    release_point();
    rst_core_n = 1'b1;
    count_ready('1, cycles);
    repeat (40) @(posedge clock);
  endtask

  // Request a read of ID as the register port reset ends and count the
  // cycles until it is acknowledged
  task automatic cfg_release(output int cycles);
    release_point();
    rst_cfg_n = 1'b0;
    repeat (20) @(posedge clock);
    release_point();
    rst_cfg_n = 1'b1;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < LIMIT) begin
      @(posedge clock);
      #1.0;
      cycles++;
    end
    if (reg_ack === 1'b1 && reg_rdata !== 32'h4253_5201) fail($sformatf("ID reads 0x%08h", reg_rdata));
    reg_req = 1'b0;
    repeat (20) @(posedge clock);
  endtask

  // Compare the two runs of one release
  function automatic void compare(string what, int functional, int test, int expected);
    string verdict;
    if (functional >= LIMIT || test >= LIMIT) begin
      fail($sformatf("%s: no release within %0d cycles", what, LIMIT));
      verdict = "FAIL";
    end else if (functional - test != expected) begin
      fail($sformatf("%s: test mode is %0d cycles ahead, expected %0d", what, functional - test, expected));
      verdict = "FAIL";
    end else begin
      verdict = "PASS";
    end
    $display("test reset: %s after %0d cycles in functional mode and %0d in test mode: %s",
             what, functional, test, verdict);
  endfunction

  int port_cycles[2][PORTS];
  int core_cycles[2];
  int cfg_cycles[2];

  initial begin
    string idle_clocks;

    errors = 0;
    air_time = 64'h1000;
    test_mode = 1'b0;
    functional_clocks = 1'b1;
    if (!$value$plusargs("idle_clocks=%s", idle_clocks)) idle_clocks = "low";
    idle_level = (idle_clocks == "high");
    $display("test reset: cfg_clk and port clocks held %0s in test mode", idle_level ? "high" : "low");

    // Measure each release in functional mode, then in test mode
    for (int mode = 0; mode < 2; mode++) begin
      bring_up(mode[0]);
      for (int port = 0; port < PORTS; port++) port_release(port, port_cycles[mode][port]);
      core_release(core_cycles[mode]);
      cfg_release(cfg_cycles[mode]);
    end

    // Test mode must take out exactly the synchronizer cycles
    for (int port = 0; port < PORTS; port++) begin
      compare($sformatf("rx%0d_tready after its port reset", port), port_cycles[0][port], port_cycles[1][port],
              PORT_SYNC);
    end
    compare("every rx_tready after the core reset", core_cycles[0], core_cycles[1], CORE_SYNC);
    compare("reg_ack after the register port reset", cfg_cycles[0], cfg_cycles[1], CFG_SYNC);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog at %0t", $time);
    $finish;
  end

endmodule
