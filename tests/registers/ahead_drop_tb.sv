// Ahead drops on every port
`timescale 1ns / 1ps

module ahead_drop_tb;

  localparam int PORTS = 4;
  localparam int PACKET_BEATS = 58;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_HORIZON = 12'h006;
  localparam logic [11:0] ADDR_COMMAND = 12'h007;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_RB_STARTED = 12'h010;
  localparam logic [11:0] ADDR_MALFORMED = 12'h020;
  localparam logic [11:0] ADDR_MISSING = 12'h028;
  localparam logic [11:0] ADDR_STALE_DROPPED = 12'h02C;
  localparam logic [11:0] ADDR_AHEAD_DROPPED = 12'h030;
  localparam logic [31:0] HORIZON = 32'h0010_0000;
  localparam int ACK_LIMIT = 200;
  localparam int DROP_LIMIT = 4000;

  real core_period;
  logic core_clk;
  logic cfg_clk;
  logic [PORTS-1:0] port_clk;
  logic rst_core_n;
  logic rst_cfg_n;
  logic [PORTS-1:0] rst_port_n;
  logic [63:0] air_time;

  logic [63:0] rx_tdata [PORTS];
  logic [PORTS-1:0] rx_tvalid;
  logic [PORTS-1:0] rx_tlast;
  wire [PORTS-1:0] rx_tready;

  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  wire [63:0] tx_tdata;
  wire tx_tvalid;
  wire tx_tlast;
  wire [19:0] scan_out;

  // Clocks at their functional rates, each on its own phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      $fatal(1, "ahead_drop_tb: no +period_ns given");
    end
    core_clk = 1'b0;
    #0.211;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  for (genvar n = 0; n < PORTS; n++) begin : g_port_clock
    initial begin
      port_clk[n] = 1'b0;
      #(0.37 + 0.61 * n);
      forever #1.28 port_clk[n] = ~port_clk[n];
    end
  end

  initial begin
    cfg_clk = 1'b0;
    #0.9;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  initial air_time = 64'h0000_3A5C_0000_0000;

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
    .rx0_tdata   (rx_tdata[0]),
    .rx0_tvalid  (rx_tvalid[0]),
    .rx0_tlast   (rx_tlast[0]),
    .rx0_tready  (rx_tready[0]),
    .rx1_tdata   (rx_tdata[1]),
    .rx1_tvalid  (rx_tvalid[1]),
    .rx1_tlast   (rx_tlast[1]),
    .rx1_tready  (rx_tready[1]),
    .rx2_tdata   (rx_tdata[2]),
    .rx2_tvalid  (rx_tvalid[2]),
    .rx2_tlast   (rx_tlast[2]),
    .rx2_tready  (rx_tready[2]),
    .rx3_tdata   (rx_tdata[3]),
    .rx3_tvalid  (rx_tvalid[3]),
    .rx3_tlast   (rx_tlast[3]),
    .rx3_tready  (rx_tready[3]),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .air_time    (air_time),
    .tx_tdata    (tx_tdata),
    .tx_tvalid   (tx_tvalid),
    .tx_tlast    (tx_tlast),
    .tx_tready   (1'b1),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  int errors;

  function automatic void fail(string message);
    errors++;
    $display("[%0t] ERROR: %s", $time, message);
  endfunction

  // One register access, four-phase
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;

    @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%03h", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_LIMIT);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, value));
    else $display("ahead drop: %s = %0d", name, data);
  endtask

  // Beats waiting on each port, tlast above the data
  // The drivers retire a beat in an always block at the port edge, which
  // sees rx_tready as it was before the edge.
  logic [64:0] port_beats [PORTS][$];

  for (genvar n = 0; n < PORTS; n++) begin : g_driver
    always @(posedge port_clk[n]) begin
      if (rx_tvalid[n] && rx_tready[n]) void'(port_beats[n].pop_front());
      if (port_beats[n].size() > 0) begin
        rx_tvalid[n] <= 1'b1;
        rx_tdata[n] <= port_beats[n][0][63:0];
        rx_tlast[n] <= port_beats[n][0][64];
      end else begin
        rx_tvalid[n] <= 1'b0;
        rx_tlast[n] <= 1'b0;
      end
    end
  end

  // Send one well-formed packet of zero samples and wait until it is taken
  task automatic send_packet(input int port, input logic [63:0] timestamp, input int rb);
    port_beats[port].push_back({1'b0, timestamp});
    port_beats[port].push_back({1'b0, 64'(rb)});
    for (int beat = 2; beat < PACKET_BEATS; beat++) begin
      port_beats[port].push_back({beat == PACKET_BEATS - 1, 64'd0});
    end
    while (port_beats[port].size() > 0) @(posedge port_clk[port]);
  endtask

  // Poll a counter until it reaches a value
  task automatic wait_count(input logic [11:0] address, input int value, input string name);
    logic [31:0] data;
    longint limit;

    limit = longint'(air_time) + DROP_LIMIT;
    do begin
      reg_read(address, data);
    end while (int'(data) < value && longint'(air_time) < limit);
    if (int'(data) < value) fail($sformatf("%s stays at %0d, waiting for %0d", name, data, value));
  endtask

  // Expected drops on each port, all different so that a swapped counter shows
  int expected[PORTS];

  task automatic check_counters(input string when);
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(ADDR_AHEAD_DROPPED + 12'(port), 32'(expected[port]),
                 $sformatf("AHEAD_DROPPED %0d %s", port, when));
    end
    for (int port = 0; port < PORTS; port++) begin
      reg_expect(ADDR_MALFORMED + 12'(port), 32'd0, $sformatf("MALFORMED %0d %s", port, when));
      reg_expect(ADDR_STALE_DROPPED + 12'(port), 32'd0, $sformatf("STALE_DROPPED %0d %s", port, when));
      reg_expect(ADDR_MISSING + 12'(port), 32'd0, $sformatf("MISSING %0d %s", port, when));
    end
    reg_expect(ADDR_RB_STARTED, 32'd0, $sformatf("RB_STARTED %s", when));
  endtask

  initial begin
    logic [31:0] status;
    int polls;

    errors = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_port_n = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rx_tvalid = '0;
    rx_tlast = '0;
    foreach (rx_tdata[port]) rx_tdata[port] = '0;
    #100.3;

    // Release the resets and wait for every port
    rst_cfg_n = 1'b1;
    rst_port_n = '1;
    #3.3;
    rst_core_n = 1'b1;
    $display("ahead drop: resets released");
    reg_expect(ADDR_ID, 32'h4253_5201, "ID");
    reg_expect(ADDR_HORIZON, HORIZON, "HORIZON");
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      polls++;
    end while (status[3:0] != 4'hF && polls < 50);
    if (status[3:0] != 4'hF) fail($sformatf("STATUS is 0x%0h after reset", status));

    // Drop port N + 1 banks on port N, port 0 first
    // The near lead is HORIZON plus 16,385 cycles, which stays above the
    // horizon for as long as a packet takes to reach the aligner.
    foreach (expected[port]) expected[port] = 0;
    for (int port = 0; port < PORTS; port++) begin
      for (int bank = 0; bank <= port; bank++) begin
        logic [63:0] lead;
        lead = bank[0] ? 64'(HORIZON) + 64'h4001 : 64'd1 << 50;
        $display("ahead drop: port %0d, bank %0d, %0d cycles ahead", port, bank, lead);
        send_packet(port, air_time + lead, bank);
        expected[port]++;
        wait_count(ADDR_AHEAD_DROPPED + 12'(port), expected[port], $sformatf("AHEAD_DROPPED %0d", port));
      end
    end
    check_counters("after the drops");

    // Clear the counters, then drop one more on port 0
    reg_write(ADDR_COMMAND, 32'h1);
    foreach (expected[port]) expected[port] = 0;
    check_counters("after the clear");
    send_packet(0, air_time + (64'd1 << 50), 23);
    expected[0] = 1;
    wait_count(ADDR_AHEAD_DROPPED, 1, "AHEAD_DROPPED 0");
    check_counters("after a drop on port 0");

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
