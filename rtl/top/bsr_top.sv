// hesdin-bsr top level
module bsr_top (
  input  logic [63:0]  rx0_tdata,
  input  logic         rx0_tvalid,
  input  logic         rx0_tlast,
  output logic         rx0_tready,
  input  logic [63:0]  rx1_tdata,
  input  logic         rx1_tvalid,
  input  logic         rx1_tlast,
  output logic         rx1_tready,
  input  logic [63:0]  rx2_tdata,
  input  logic         rx2_tvalid,
  input  logic         rx2_tlast,
  output logic         rx2_tready,
  input  logic [63:0]  rx3_tdata,
  input  logic         rx3_tvalid,
  input  logic         rx3_tlast,
  output logic         rx3_tready,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic         rst_port0_n,
  input  logic         rst_port1_n,
  input  logic         rst_port2_n,
  input  logic         rst_port3_n,
  input  logic         core_clk,
  input  logic         rst_core_n,
  input  logic         cfg_clk,
  input  logic         rst_cfg_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,
  input  logic [63:0]  air_time,
  output logic [63:0]  tx_tdata,
  output logic         tx_tvalid,
  output logic         tx_tlast,
  input  logic         tx_tready,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  logic         core_rst_n;
  logic         core_rst_early_n;
  logic         cfg_clock;
  logic         cfg_rst_n;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         cfg_rst_sync_n;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  air_time_q;

  // partition pins
  logic [3:0]   part_bank_ready;
  logic [73:0]  part_bank_tag [4];
  logic [3:0]   part_port_up;
  logic [3:0]   part_psum_valid;
  logic [3:0][47:0] part_psum_data;
  logic [3:0][4:0] part_psum_beam;
  logic [3:0][3:0] part_psum_sc;
  logic [3:0]   part_psum_last;
  logic [3:0]   part_err_malformed;
  logic [3:0]   part_err_saturated;
  logic [3:0]   part_rb_start;
  logic [3:0]   part_bank_drop;
  logic [3:0]   part_cb_we;
  logic [6:0]   part_cb_addr [4];
  logic [63:0]  part_cb_wdata [4];

  // boundary registers, partition side
  logic [3:0]   bank_ready;
  logic [73:0]  bank_tag [4];
  logic [3:0]   port_up;
  logic [3:0]   psum_valid;
  logic [3:0][47:0] psum_data;
  logic [3:0][4:0] psum_beam;
  logic [3:0][3:0] psum_sc;
  logic [3:0]   psum_last;
  logic [3:0]   err_malformed;
  logic [3:0]   err_saturated;

  // register port and registers
  logic         access_valid;
  logic         access_write;
  logic [11:0]  access_addr;
  logic [31:0]  access_wdata;
  logic         access_done;
  logic [31:0]  access_rdata;
  logic         access_stall;
  logic [3:0]   enable;
  logic [3:0]   scale;
  logic [3:0]   average_weight;
  logic [15:0]  timeout;
  logic [15:0]  guard;
  logic [31:0]  horizon;
  logic         average_reset;
  logic         codebook_window;
  logic         codebook_pending;
  logic [3:0]   cb_we;
  logic [6:0]   cb_addr;
  logic [63:0]  cb_wdata;

  // aligner
  logic [3:0]   align_rb_start;
  logic [3:0]   align_bank_drop;
  logic         align_start;
  logic [73:0]  align_tag;
  logic [3:0]   align_missing_mask;
  logic [63:0]  start_air_time;
  logic [3:0]   missing;
  logic [3:0]   stale_dropped;
  logic [3:0]   ahead_dropped;
  logic         path_rb_start;
  logic [73:0]  path_rb_tag;
  logic [3:0]   path_rb_missing;

  // sections
  logic         section_valid;
  logic [127:0] section_data;
  logic         section_first;
  logic         section_last;
  logic         section_ready;
  logic         section_committed;
  logic         section_release;
  logic         read_request;
  logic [8:0]   read_address;
  logic [1:0]   read_tag;
  logic         read_valid;
  logic [1:0]   read_valid_tag;
  logic [127:0] read_data;
  logic         queue_late;
  logic         queue_order;
  logic         queue_overflow;
  logic         egress_late;
  logic         section_sent;

  // ---------------------------------------------------------------------
  // Clocks and resets

  bsr_reset_sync #(
    .DELAY (16)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n_raw  (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_early_n),
    .rst_n      (core_rst_n)
  );

  bsr_clock_mux u_cfg_clock_mux (
    .func_clk  (cfg_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (cfg_clock)
  );

  bsr_reset_sync #(
    .DELAY (0)
  ) u_cfg_reset (
    .clk        (cfg_clock),
    .rst_n_raw  (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_rst_sync_n),
    .rst_n      (cfg_rst_n)
  );

  // Register the air time at the east edge
  always_ff @(posedge core_clk) begin
    air_time_q <= air_time;
  end

  // ---------------------------------------------------------------------
  // Partitions

  bsr_partition u_part0 (
    .port_clk      (port_clk0),
    .rst_port_n    (rst_port0_n),
    .rx_tdata      (rx0_tdata),
    .rx_tvalid     (rx0_tvalid),
    .rx_tlast      (rx0_tlast),
    .rx_tready     (rx0_tready),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .bank_ready    (part_bank_ready[0]),
    .bank_tag      (part_bank_tag[0]),
    .rb_start      (part_rb_start[0]),
    .bank_drop     (part_bank_drop[0]),
    .port_up       (part_port_up[0]),
    .psum_valid    (part_psum_valid[0]),
    .psum_data     (part_psum_data[0]),
    .psum_beam     (part_psum_beam[0]),
    .psum_sc       (part_psum_sc[0]),
    .psum_last     (part_psum_last[0]),
    .cb_we         (part_cb_we[0]),
    .cb_addr       (part_cb_addr[0]),
    .cb_wdata      (part_cb_wdata[0]),
    .err_malformed (part_err_malformed[0]),
    .err_saturated (part_err_saturated[0])
  );

  bsr_partition u_part1 (
    .port_clk      (port_clk1),
    .rst_port_n    (rst_port1_n),
    .rx_tdata      (rx1_tdata),
    .rx_tvalid     (rx1_tvalid),
    .rx_tlast      (rx1_tlast),
    .rx_tready     (rx1_tready),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .bank_ready    (part_bank_ready[1]),
    .bank_tag      (part_bank_tag[1]),
    .rb_start      (part_rb_start[1]),
    .bank_drop     (part_bank_drop[1]),
    .port_up       (part_port_up[1]),
    .psum_valid    (part_psum_valid[1]),
    .psum_data     (part_psum_data[1]),
    .psum_beam     (part_psum_beam[1]),
    .psum_sc       (part_psum_sc[1]),
    .psum_last     (part_psum_last[1]),
    .cb_we         (part_cb_we[1]),
    .cb_addr       (part_cb_addr[1]),
    .cb_wdata      (part_cb_wdata[1]),
    .err_malformed (part_err_malformed[1]),
    .err_saturated (part_err_saturated[1])
  );

  bsr_partition u_part2 (
    .port_clk      (port_clk2),
    .rst_port_n    (rst_port2_n),
    .rx_tdata      (rx2_tdata),
    .rx_tvalid     (rx2_tvalid),
    .rx_tlast      (rx2_tlast),
    .rx_tready     (rx2_tready),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .bank_ready    (part_bank_ready[2]),
    .bank_tag      (part_bank_tag[2]),
    .rb_start      (part_rb_start[2]),
    .bank_drop     (part_bank_drop[2]),
    .port_up       (part_port_up[2]),
    .psum_valid    (part_psum_valid[2]),
    .psum_data     (part_psum_data[2]),
    .psum_beam     (part_psum_beam[2]),
    .psum_sc       (part_psum_sc[2]),
    .psum_last     (part_psum_last[2]),
    .cb_we         (part_cb_we[2]),
    .cb_addr       (part_cb_addr[2]),
    .cb_wdata      (part_cb_wdata[2]),
    .err_malformed (part_err_malformed[2]),
    .err_saturated (part_err_saturated[2])
  );

  bsr_partition u_part3 (
    .port_clk      (port_clk3),
    .rst_port_n    (rst_port3_n),
    .rx_tdata      (rx3_tdata),
    .rx_tvalid     (rx3_tvalid),
    .rx_tlast      (rx3_tlast),
    .rx_tready     (rx3_tready),
    .core_clk      (core_clk),
    .rst_core_n    (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .bank_ready    (part_bank_ready[3]),
    .bank_tag      (part_bank_tag[3]),
    .rb_start      (part_rb_start[3]),
    .bank_drop     (part_bank_drop[3]),
    .port_up       (part_port_up[3]),
    .psum_valid    (part_psum_valid[3]),
    .psum_data     (part_psum_data[3]),
    .psum_beam     (part_psum_beam[3]),
    .psum_sc       (part_psum_sc[3]),
    .psum_last     (part_psum_last[3]),
    .cb_we         (part_cb_we[3]),
    .cb_addr       (part_cb_addr[3]),
    .cb_wdata      (part_cb_wdata[3]),
    .err_malformed (part_err_malformed[3]),
    .err_saturated (part_err_saturated[3])
  );

  // Stitch the top's own chains in layout
  assign scan_out[19:16] = '0;

  // Register every partition pin once beside the partition
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_ready <= '0;
      psum_valid <= '0;
      psum_last <= '0;
      err_malformed <= '0;
      err_saturated <= '0;
      part_rb_start <= '0;
      part_bank_drop <= '0;
      part_cb_we <= '0;
    end else begin
      bank_ready <= part_bank_ready;
      psum_valid <= part_psum_valid;
      psum_last <= part_psum_last;
      err_malformed <= part_err_malformed;
      err_saturated <= part_err_saturated;
      part_rb_start <= align_rb_start;
      part_bank_drop <= align_bank_drop;
      part_cb_we <= cb_we;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_boundary
    always_ff @(posedge core_clk) begin
      bank_tag[n] <= part_bank_tag[n];
      psum_data[n] <= part_psum_data[n];
      psum_beam[n] <= part_psum_beam[n];
      psum_sc[n] <= part_psum_sc[n];
      part_cb_addr[n] <= cb_addr;
      part_cb_wdata[n] <= cb_wdata;
    end
  end

  // Synchronize port_up, which comes from the port side
  bsr_sync #(
    .WIDTH (4)
  ) u_port_up_sync (
    .clk      (core_clk),
    .async_in (part_port_up),
    .sync_out (port_up)
  );

  // ---------------------------------------------------------------------
  // Register port and registers

  reg_port u_reg_port (
    .cfg_clk          (cfg_clock),
    .cfg_rst_n        (cfg_rst_n),
    .rst_core_pin_n   (rst_core_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_ack          (reg_ack),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_early_n (core_rst_early_n),
    .access_stall     (access_stall),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata)
  );

  bsr_registers u_registers (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_rdata     (access_rdata),
    .access_stall     (access_stall),
    .enable           (enable),
    .scale            (scale),
    .average_weight   (average_weight),
    .timeout          (timeout),
    .guard            (guard),
    .horizon          (horizon),
    .average_reset    (average_reset),
    .port_up          (port_up),
    .malformed        (err_malformed),
    .saturated        (err_saturated),
    .missing          (missing),
    .stale_dropped    (stale_dropped),
    .ahead_dropped    (ahead_dropped),
    .rb_started       (align_start),
    .start_air_time   (start_air_time),
    .queue_late       (queue_late),
    .queue_order      (queue_order),
    .queue_overflow   (queue_overflow),
    .egress_late      (egress_late),
    .section_sent     (section_sent),
    .codebook_window  (codebook_window),
    .codebook_pending (codebook_pending),
    .cb_we            (cb_we),
    .cb_addr          (cb_addr),
    .cb_wdata         (cb_wdata)
  );

  // ---------------------------------------------------------------------
  // Alignment

  aligner u_aligner (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .air_time         (air_time_q),
    .enable           (enable),
    .port_up          (port_up),
    .timeout          (timeout),
    .horizon          (horizon),
    .codebook_pending (codebook_pending),
    .codebook_window  (codebook_window),
    .bank_ready       (bank_ready),
    .bank_tag         (bank_tag),
    .rb_start         (align_rb_start),
    .bank_drop        (align_bank_drop),
    .start            (align_start),
    .start_tag        (align_tag),
    .start_missing    (align_missing_mask),
    .start_air_time   (start_air_time),
    .missing          (missing),
    .stale_dropped    (stale_dropped),
    .ahead_dropped    (ahead_dropped)
  );

  // Hand the start to the datapath in step with the partition pins
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      path_rb_start <= 1'b0;
    end else begin
      path_rb_start <= align_start;
    end
  end

  logic path_tag_clk;

  bsr_clock_gate u_path_tag_gate (
    .clk         (core_clk),
    .enable      (align_start),
    .test_enable (scan_en),
    .gated_clk   (path_tag_clk)
  );

  always_ff @(posedge path_tag_clk) begin
    path_rb_tag <= align_tag;
    path_rb_missing <= align_missing_mask;
  end

  // ---------------------------------------------------------------------
  // Datapath

  beam_path u_beam_path (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scale          (scale),
    .average_weight (average_weight),
    .average_reset  (average_reset),
    .rb_start       (path_rb_start),
    .rb_tag         (path_rb_tag),
    .rb_missing     (path_rb_missing),
    .psum_valid     (psum_valid),
    .psum_data      (psum_data),
    .psum_beam      (psum_beam),
    .psum_sc        (psum_sc),
    .psum_last      (psum_last),
    .section_valid  (section_valid),
    .section_data   (section_data),
    .section_first  (section_first),
    .section_last   (section_last),
    .section_ready  (section_ready)
  );

  // ---------------------------------------------------------------------
  // Section queue and egress

  section_queue u_section_queue (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .air_time          (air_time_q),
    .guard             (guard),
    .section_valid     (section_valid),
    .section_data      (section_data),
    .section_first     (section_first),
    .section_last      (section_last),
    .section_ready     (section_ready),
    .section_committed (section_committed),
    .section_release   (section_release),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_tag          (read_tag),
    .read_valid        (read_valid),
    .read_valid_tag    (read_valid_tag),
    .read_data         (read_data),
    .queue_late        (queue_late),
    .queue_order       (queue_order),
    .queue_overflow    (queue_overflow)
  );

  egress u_egress (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .air_time          (air_time_q),
    .section_committed (section_committed),
    .section_release   (section_release),
    .read_request      (read_request),
    .read_address      (read_address),
    .read_tag          (read_tag),
    .read_valid        (read_valid),
    .read_valid_tag    (read_valid_tag),
    .read_data         (read_data),
    .tx_tdata          (tx_tdata),
    .tx_tvalid         (tx_tvalid),
    .tx_tlast          (tx_tlast),
    .tx_tready         (tx_tready),
    .egress_late       (egress_late),
    .section_sent      (section_sent)
  );

endmodule
