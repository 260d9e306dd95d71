// MAC array
module mac_array
  import bsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // resource block start
  input  logic        start,
  input  logic        start_bank,

  // grid bank read
  output logic        grid_read,
  output logic        grid_read_bank,
  output logic [6:0]  grid_read_address,
  input  logic [63:0] grid_read_data,
  output logic        bank_release,
  output logic        release_bank,

  // codebook write
  input  logic        cb_we,
  input  logic [6:0]  cb_addr,
  input  logic [63:0] cb_wdata,

  // partial sums
  output logic        psum_valid,
  output logic [47:0] psum_data,
  output logic [4:0]  psum_beam,
  output logic [3:0]  psum_sc,
  output logic        psum_last,

  output logic        busy
);

  localparam int GROUP_BITS = $clog2(BEAM_GROUPS);
  localparam int SUM_WIDTH = 2 * ACCUMULATOR_WIDTH;
  localparam int WEIGHT_PAIR = 2 * WEIGHT_WIDTH;

  // Stop other column counts at elaboration. Four columns read one codebook
  // word a cycle, and five take their weights from the weight buffer.
  if (MAC_COLUMNS != 4 && MAC_COLUMNS != 5) begin : g_column_check
    $error("mac_array: 4 or 5 columns only");
  end

  // Each column count leaves the controls of the other unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic       weight_read;
  logic [6:0] weight_address;
  logic       group_start;
  logic       group_final;
  logic       sample_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       codebook_read;
  logic [6:0] codebook_read_address;
  logic       sample_odd;
  logic       accumulate_clear;
  logic       datapath_enable;
  logic       result_ready;
  logic       active;
  logic       sending;

  logic [GROUP_BITS-1:0] result_group;
  logic [3:0]            result_subcarrier;
  logic                  result_final;

  logic        codebook_enable;
  logic        codebook_write;
  logic [6:0]  codebook_address;
  logic [63:0] codebook_write_data;
  logic [63:0] codebook_read_data;

  logic                         datapath_clk;
  logic [2*SAMPLE_WIDTH-1:0]    sample;
  logic [MAC_COLUMNS*WEIGHT_PAIR-1:0] weight_word;
  logic [MAC_COLUMNS-1:0][SUM_WIDTH-1:0] column_sum;

  mac_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (start),
    .start_bank        (start_bank),
    .grid_read         (grid_read),
    .grid_read_bank    (grid_read_bank),
    .grid_read_address (grid_read_address),
    .bank_release      (bank_release),
    .release_bank      (release_bank),
    .weight_read       (weight_read),
    .weight_address    (weight_address),
    .group_start       (group_start),
    .group_final       (group_final),
    .sample_valid      (sample_valid),
    .sample_odd        (sample_odd),
    .accumulate_clear  (accumulate_clear),
    .datapath_enable   (datapath_enable),
    .result_ready      (result_ready),
    .result_group      (result_group),
    .result_subcarrier (result_subcarrier),
    .result_final      (result_final),
    .active            (active)
  );

  // Register the codebook macro inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codebook_enable <= 1'b0;
      codebook_write <= 1'b0;
    end else begin
      codebook_enable <= cb_we | codebook_read;
      codebook_write <= cb_we;
    end
  end

  always_ff @(posedge clk) begin
    codebook_address <= cb_we ? cb_addr : codebook_read_address;
    codebook_write_data <= cb_wdata;
  end

  bsr_ram_128x64 u_codebook (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (codebook_enable),
    .write      (codebook_write),
    .address    (codebook_address),
    .write_data (codebook_write_data),
    .read_data  (codebook_read_data)
  );

  // Gate the datapath while no word is in flight
  bsr_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // Capture this subcarrier's sample
  always_ff @(posedge datapath_clk) begin
    sample <= sample_odd ? grid_read_data[63:32] : grid_read_data[31:0];
  end

  if (MAC_COLUMNS == 4) begin : g_direct

    // Read the group's word for each antenna beside the grid
    assign codebook_read = weight_read;
    assign codebook_read_address = weight_address;

    always_ff @(posedge datapath_clk) begin
      weight_word <= codebook_read_data;
    end

  end else begin : g_buffered

    logic [MAC_COLUMNS*WEIGHT_PAIR-1:0] buffer_weights;

    // Load each group's weights one group ahead
    weight_buffer u_weight_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .load_first   (start),
      .load_next    (group_start & ~group_final),
      .read         (codebook_read),
      .read_address (codebook_read_address),
      .read_data    (codebook_read_data),
      .swap         (group_start),
      .advance      (sample_valid),
      .weights      (buffer_weights)
    );

    always_ff @(posedge datapath_clk) begin
      weight_word <= buffer_weights;
    end

  end

  // Form one beam in each column
  for (genvar column = 0; column < MAC_COLUMNS; column++) begin : g_column
    mac_column u_column (
      .clk         (datapath_clk),
      .sample_real (sample[SAMPLE_WIDTH-1:0]),
      .sample_imag (sample[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]),
      .weight_real (weight_word[WEIGHT_PAIR*column +: WEIGHT_WIDTH]),
      .weight_imag (weight_word[WEIGHT_PAIR*column + WEIGHT_WIDTH +: WEIGHT_WIDTH]),
      .clear       (accumulate_clear),
      .sum_real    (column_sum[column][ACCUMULATOR_WIDTH-1:0]),
      .sum_imag    (column_sum[column][SUM_WIDTH-1:ACCUMULATOR_WIDTH])
    );
  end

  psum_out u_psum_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (result_ready),
    .group       (result_group),
    .subcarrier  (result_subcarrier),
    .final_group (result_final),
    .column_sum  (column_sum),
    .psum_valid  (psum_valid),
    .psum_data   (psum_data),
    .psum_beam   (psum_beam),
    .psum_sc     (psum_sc),
    .psum_last   (psum_last),
    .sending     (sending)
  );

  // Hold busy until the last partial sum has left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= start | active | sending;
    end
  end

endmodule
