// Grid banks and their handshake
module grid_banks
  import bsr_pkg::*;
(
  input  logic                 test_mode,

  // port side
  input  logic                 port_clk,
  input  logic                 port_rst_n,
  input  logic                 core_rst_port_n,
  input  logic [1:0]           write_enable,
  input  logic [6:0]           write_address,
  input  logic [63:0]          write_data,
  input  logic                 tag_time_write,
  input  logic                 tag_field_write,
  input  logic                 tag_bank,
  input  logic [63:0]          tag_data,
  input  logic                 pass,
  input  logic                 pass_bank,
  output logic                 link_up,
  output logic [1:0]           bank_free,

  // core side
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_rst_n_sync,
  input  logic                 rb_start,
  input  logic                 bank_drop,
  output logic                 bank_ready,
  output logic [TAG_WIDTH-1:0] bank_tag,
  output logic                 port_up,
  output logic                 start,
  output logic                 start_bank,
  input  logic                 bank_release,
  input  logic                 release_bank,

  // core read port
  input  logic                 grid_read,
  input  logic                 grid_read_bank,
  input  logic [6:0]           grid_read_address,
  output logic [63:0]          grid_read_data
);

  // Hold each bank's tag in the port domain
  logic [1:0][63:0] tag_time;
  logic [1:0]       tag_srs;
  logic [1:0][3:0]  tag_symbol;
  logic [1:0][4:0]  tag_rb;

  always_ff @(posedge port_clk) begin
    if (tag_time_write) begin
      tag_time[tag_bank] <= tag_data;
    end
    if (tag_field_write) begin
      tag_srs[tag_bank] <= tag_data[12];
      tag_symbol[tag_bank] <= tag_data[11:8];
      tag_rb[tag_bank] <= tag_data[4:0];
    end
  end

  // Cross the handshake levels
  logic [1:0] port_toggle;
  logic       port_side_up;
  logic [1:0] port_toggle_core;
  logic       port_up_core;
  logic [1:0] core_toggle;
  logic [1:0] core_busy;
  logic       core_up;
  logic [1:0] core_toggle_port;
  logic [1:0] core_busy_port;
  logic       core_up_port;

  bsr_sync #(.WIDTH(2)) u_port_toggle_sync (
    .clk      (core_clk),
    .async_in (port_toggle),
    .sync_out (port_toggle_core)
  );

  bsr_sync u_port_up_sync (
    .clk      (core_clk),
    .async_in (port_side_up),
    .sync_out (port_up_core)
  );

  bsr_sync #(.WIDTH(2)) u_core_toggle_sync (
    .clk      (port_clk),
    .async_in (core_toggle),
    .sync_out (core_toggle_port)
  );

  bsr_sync #(.WIDTH(2)) u_core_busy_sync (
    .clk      (port_clk),
    .async_in (core_busy),
    .sync_out (core_busy_port)
  );

  bsr_sync u_core_up_sync (
    .clk      (port_clk),
    .async_in (core_up),
    .sync_out (core_up_port)
  );

  bank_control_port u_port_control (
    .clk         (port_clk),
    .rst_n       (port_rst_n),
    .core_rst_n  (core_rst_port_n),
    .core_toggle (core_toggle_port),
    .core_busy   (core_busy_port),
    .core_up     (core_up_port),
    .pass        (pass),
    .pass_bank   (pass_bank),
    .port_toggle (port_toggle),
    .port_up     (port_side_up),
    .link_up     (link_up),
    .bank_free   (bank_free)
  );

  bank_control_core u_core_control (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .rst_n_sync   (core_rst_n_sync),
    .port_toggle  (port_toggle_core),
    .port_up      (port_up_core),
    .tag0         ({tag_time[0], tag_srs[0], tag_symbol[0], tag_rb[0]}),
    .tag1         ({tag_time[1], tag_srs[1], tag_symbol[1], tag_rb[1]}),
    .rb_start     (rb_start),
    .bank_drop    (bank_drop),
    .start        (start),
    .start_bank   (start_bank),
    .bank_release (bank_release),
    .release_bank (release_bank),
    .core_toggle  (core_toggle),
    .core_busy    (core_busy),
    .core_up      (core_up),
    .bank_ready   (bank_ready),
    .bank_tag     (bank_tag),
    .port_up_out  (port_up)
  );

  // Register files, written by the port and read by the core
  // Every macro pin but the read enable is driven straight from a register,
  // and every macro output goes straight into one. The read enable also
  // gates the bank's read clock, so only the bank asked for is clocked.
  logic [1:0][63:0] read_data;
  logic [1:0][63:0] read_data_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    bsr_regfile_128x64 u_regfile (
      .test_mode     (test_mode),
      .write_clk     (port_clk),
      .write         (write_enable[bank]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (core_clk),
      .read          (grid_read && grid_read_bank == 1'(bank)),
      .read_address  (grid_read_address),
      .read_data     (read_data[bank])
    );
  end

  // Capture both words, then select the bank that was asked for
  logic read_bank;
  logic read_bank_q;

  always_ff @(posedge core_clk) begin
    read_bank <= grid_read_bank;
    read_bank_q <= read_bank;
    read_data_q <= read_data;
  end

  assign grid_read_data = read_data_q[read_bank_q];

endmodule
