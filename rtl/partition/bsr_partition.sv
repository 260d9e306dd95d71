// Partition of one fronthaul port
module bsr_partition
  import bsr_pkg::*;
(
  // fronthaul port
  input  logic                 port_clk,
  input  logic                 rst_port_n,
  input  logic [63:0]          rx_tdata,
  input  logic                 rx_tvalid,
  input  logic                 rx_tlast,
  output logic                 rx_tready,

  // core clock and test
  input  logic                 core_clk,
  input  logic                 rst_core_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  // bank alignment
  output logic                 bank_ready,
  output logic [TAG_WIDTH-1:0] bank_tag,
  input  logic                 rb_start,
  input  logic                 bank_drop,
  output logic                 port_up,

  // partial sums
  output logic                 psum_valid,
  output logic [47:0]          psum_data,
  output logic [4:0]           psum_beam,
  output logic [3:0]           psum_sc,
  output logic                 psum_last,

  // codebook write
  input  logic                 cb_we,
  input  logic [6:0]           cb_addr,
  input  logic [63:0]          cb_wdata,

  // error events
  output logic                 err_malformed,
  output logic                 err_saturated
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Run the port tree from the core clock in test
  logic clk_port;

  bsr_clock_mux u_port_clock_mux (
    .func_clk  (port_clk),
    .test_clk  (core_clk),
    .test_mode (test_mode),
    .clk_out   (clk_port)
  );

  // Synchronize the resets
  /* verilator lint_off PINCONNECTEMPTY */
  logic port_rst_n;
  logic core_rst_n;
  logic core_rst_n_sync;
  logic core_rst_port_n;

  bsr_reset_sync u_port_reset (
    .clk        (clk_port),
    .rst_n_raw  (rst_port_n),
    .test_mode  (test_mode),
    .rst_n_sync (),
    .rst_n      (port_rst_n)
  );

  bsr_reset_sync #(.DELAY(16)) u_core_reset (
    .clk        (core_clk),
    .rst_n_raw  (rst_core_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync),
    .rst_n      (core_rst_n)
  );

  // See the core reset in the port clock through plain flops, so that
  // rx_tready falls on a port edge, well before the delayed core reset acts
  logic core_seen_port_n;

  bsr_sync u_core_reset_port (
    .clk      (clk_port),
    .async_in (rst_core_n),
    .sync_out (core_seen_port_n)
  );

  assign core_rst_port_n = test_mode ? rst_core_n : core_seen_port_n;

  /* verilator lint_on PINCONNECTEMPTY */

  // Register the south-edge inputs
  logic        rb_start_q;
  logic        bank_drop_q;
  logic        cb_we_q;
  logic [6:0]  cb_addr_q;
  logic [63:0] cb_wdata_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rb_start_q <= 1'b0;
      bank_drop_q <= 1'b0;
      cb_we_q <= 1'b0;
    end else begin
      rb_start_q <= rb_start;
      bank_drop_q <= bank_drop;
      cb_we_q <= cb_we;
    end
  end

  always_ff @(posedge core_clk) begin
    cb_addr_q <= cb_addr;
    cb_wdata_q <= cb_wdata;
  end

  // Ingress
  logic        link_up;
  logic [1:0]  bank_free;
  logic [1:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic        tag_time_write;
  logic        tag_field_write;
  logic        tag_bank;
  logic [63:0] tag_data;
  logic        pass;
  logic        pass_bank;
  logic        malformed;
  logic        saturated;

  ingress u_ingress (
    .clk             (clk_port),
    .rst_n           (port_rst_n),
    .ready_clear_n   (rst_port_n),
    .scan_en         (scan_en),
    .rx_tdata        (rx_tdata),
    .rx_tvalid       (rx_tvalid),
    .rx_tlast        (rx_tlast),
    .rx_tready       (rx_tready),
    .link_up         (link_up),
    .bank_free       (bank_free),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .tag_time_write  (tag_time_write),
    .tag_field_write (tag_field_write),
    .tag_bank        (tag_bank),
    .tag_data        (tag_data),
    .pass            (pass),
    .pass_bank       (pass_bank),
    .malformed       (malformed),
    .saturated       (saturated)
  );

  // Grid banks
  logic        start;
  logic        start_bank;
  logic        grid_read;
  logic        grid_read_bank;
  logic [6:0]  grid_read_address;
  logic [63:0] grid_read_data;
  logic        bank_release;
  logic        release_bank;

  grid_banks u_grid_banks (
    .test_mode         (test_mode),
    .port_clk          (clk_port),
    .port_rst_n        (port_rst_n),
    .core_rst_port_n   (core_rst_port_n),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .tag_time_write    (tag_time_write),
    .tag_field_write   (tag_field_write),
    .tag_bank          (tag_bank),
    .tag_data          (tag_data),
    .pass              (pass),
    .pass_bank         (pass_bank),
    .link_up           (link_up),
    .bank_free         (bank_free),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_rst_n_sync   (core_rst_n_sync),
    .rb_start          (rb_start_q),
    .bank_drop         (bank_drop_q),
    .bank_ready        (bank_ready),
    .bank_tag          (bank_tag),
    .port_up           (port_up),
    .start             (start),
    .start_bank        (start_bank),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .grid_read         (grid_read),
    .grid_read_bank    (grid_read_bank),
    .grid_read_address (grid_read_address),
    .grid_read_data    (grid_read_data)
  );

  // MAC array
  /* verilator lint_off PINCONNECTEMPTY */
  mac_array u_mac_array (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .start             (start),
    .start_bank        (start_bank),
    .grid_read         (grid_read),
    .grid_read_bank    (grid_read_bank),
    .grid_read_address (grid_read_address),
    .grid_read_data    (grid_read_data),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .cb_we             (cb_we_q),
    .cb_addr           (cb_addr_q),
    .cb_wdata          (cb_wdata_q),
    .psum_valid        (psum_valid),
    .psum_data         (psum_data),
    .psum_beam         (psum_beam),
    .psum_sc           (psum_sc),
    .psum_last         (psum_last),
    .busy              ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Carry the error events into the core domain. The source toggles are
  // cleared only while both sides are in reset, so that a port reset alone
  // sends no false event.
  logic error_source_rst_n;
  logic malformed_core;
  logic saturated_core;

  assign error_source_rst_n = port_rst_n | core_rst_port_n;

  bsr_toggle_sync u_malformed_sync (
    .src_clk   (clk_port),
    .src_rst_n (error_source_rst_n),
    .src_pulse (malformed),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (malformed_core)
  );

  bsr_toggle_sync u_saturated_sync (
    .src_clk   (clk_port),
    .src_rst_n (error_source_rst_n),
    .src_pulse (saturated),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (saturated_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      err_malformed <= 1'b0;
      err_saturated <= 1'b0;
    end else begin
      err_malformed <= malformed_core;
      err_saturated <= saturated_core;
    end
  end

endmodule
