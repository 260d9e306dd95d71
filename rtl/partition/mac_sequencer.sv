// MAC array sequencer
module mac_sequencer
  import bsr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // resource block start
  input  logic                           start,
  input  logic                           start_bank,

  // grid bank read
  output logic                           grid_read,
  output logic                           grid_read_bank,
  output logic [6:0]                     grid_read_address,
  output logic                           bank_release,
  output logic                           release_bank,

  // codebook read, with four columns
  output logic                           weight_read,
  output logic [6:0]                     weight_address,

  // weight buffer, with five columns
  output logic                           group_start,
  output logic                           group_final,

  // datapath control
  output logic                           sample_valid,
  output logic                           sample_odd,
  output logic                           accumulate_clear,
  output logic                           datapath_enable,
  output logic                           result_ready,
  output logic [$clog2(BEAM_GROUPS)-1:0] result_group,
  output logic [3:0]                     result_subcarrier,
  output logic                           result_final,
  output logic                           active
);

  // Pipeline stages, counted from the counters (stage 0). The grid word and
  // the weights both land in array registers at the end of SELECT_STAGE,
  // and the column pipeline adds a product, a rounding and an accumulate stage.
  localparam int SELECT_STAGE = 3;
  localparam int CLEAR_STAGE = SELECT_STAGE + 3;
  localparam int READY_STAGE = CLEAR_STAGE + 1;

  localparam int GROUP_BITS = $clog2(BEAM_GROUPS);

  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic odd;
    logic final_word;
    logic bank;
  } tag_t;

  logic                  running;
  logic [GROUP_BITS-1:0] beam_group;
  logic [3:0]            subcarrier;
  logic [3:0]            antenna;
  logic                  bank;

  logic last_antenna;
  logic last_subcarrier;
  logic last_group;

  logic launch;
  logic launch_bank;
  logic launch_pending;

  tag_t tag [1:READY_STAGE];

  assign last_antenna = antenna == 4'(ANTENNAS - 1);
  assign last_subcarrier = subcarrier == 4'(SUBCARRIERS - 1);
  assign last_group = beam_group == GROUP_BITS'(BEAM_GROUPS - 1);

  // Step the loop: beam group, subcarrier, antenna
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      beam_group <= '0;
      subcarrier <= '0;
      antenna <= '0;
      bank <= 1'b0;
    end else if (launch) begin
      running <= 1'b1;
      beam_group <= '0;
      subcarrier <= '0;
      antenna <= '0;
      bank <= launch_bank;
    end else if (running) begin
      antenna <= last_antenna ? '0 : antenna + 4'd1;
      if (last_antenna) begin
        subcarrier <= last_subcarrier ? '0 : subcarrier + 4'd1;
        if (last_subcarrier) begin
          beam_group <= last_group ? '0 : beam_group + GROUP_BITS'(1);
          if (last_group) begin
            running <= 1'b0;
          end
        end
      end
    end
  end

  // Issue the grid address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_read <= 1'b0;
      grid_read_bank <= 1'b0;
      grid_read_address <= '0;
    end else begin
      grid_read <= running;
      grid_read_bank <= bank;
      grid_read_address <= 7'(antenna * (SUBCARRIERS / 2)) + 7'(subcarrier[3:1]);
    end
  end

  if (MAC_COLUMNS == 4) begin : g_direct

    // Start the loop at once and read the codebook beside the grid
    assign launch = start;
    assign launch_bank = start_bank;
    assign launch_pending = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        weight_address <= '0;
      end else begin
        weight_address <= 7'(beam_group * ANTENNAS + antenna);
      end
    end

    assign weight_read = tag[1].valid;
    assign group_start = 1'b0;
    assign group_final = 1'b0;

  end else begin : g_buffered

    // Hold the loop back after every start while the first group's weights
    // load. Their last antenna enters the buffer in the cycle before the first
    // word reaches SELECT_STAGE. Waiting only after an idle period would give a
    // partition that missed the previous RB, or had its codebook rewritten, a
    // different latency from the other partitions.
    localparam int LOAD_CYCLES = 2 * ANTENNAS;
    localparam int WAIT_BITS = $clog2(LOAD_CYCLES);

    logic                 waiting;
    logic [WAIT_BITS-1:0] wait_count;
    logic                 held_bank;
    logic [2:1]           start_mark;
    logic [2:1]           final_mark;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting <= 1'b0;
        wait_count <= '0;
        held_bank <= 1'b0;
      end else if (start) begin
        waiting <= 1'b1;
        wait_count <= WAIT_BITS'(LOAD_CYCLES - 1);
        held_bank <= start_bank;
      end else if (waiting) begin
        wait_count <= wait_count - WAIT_BITS'(1);
        if (wait_count == '0) begin
          waiting <= 1'b0;
        end
      end
    end

    assign launch = waiting && wait_count == '0;
    assign launch_bank = held_bank;
    assign launch_pending = waiting;

    // Mark the first word of each beam group for the buffer swap
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_mark <= '0;
        final_mark <= '0;
      end else begin
        start_mark[1] <= running && antenna == '0 && subcarrier == '0;
        final_mark[1] <= last_group;
        start_mark[2] <= start_mark[1];
        final_mark[2] <= final_mark[1];
      end
    end

    assign weight_read = 1'b0;
    assign weight_address = '0;
    assign group_start = start_mark[2];
    assign group_final = final_mark[2];

  end

  // Carry the word's role down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= READY_STAGE; stage++) begin
        tag[stage] <= '0;
      end
    end else begin
      tag[1].valid <= running;
      tag[1].first <= antenna == 4'd0;
      tag[1].last <= last_antenna;
      tag[1].odd <= subcarrier[0];
      tag[1].final_word <= last_antenna & last_subcarrier & last_group;
      tag[1].bank <= bank;
      for (int stage = 2; stage <= READY_STAGE; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  // Hold the group of the last antenna read. It is used at READY_STAGE, and
  // the next group's last antenna comes only ANTENNAS cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_group <= '0;
      result_subcarrier <= '0;
      result_final <= 1'b0;
    end else if (running && last_antenna) begin
      result_group <= beam_group;
      result_subcarrier <= subcarrier;
      result_final <= last_subcarrier & last_group;
    end
  end

  // Return the bank once its last word is in the array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_release <= 1'b0;
      release_bank <= 1'b0;
    end else begin
      bank_release <= tag[SELECT_STAGE].valid & tag[SELECT_STAGE].final_word;
      if (tag[SELECT_STAGE].valid && tag[SELECT_STAGE].final_word) begin
        release_bank <= tag[SELECT_STAGE].bank;
      end
    end
  end

  // Decode datapath controls
  assign sample_valid = tag[SELECT_STAGE].valid;
  assign sample_odd = tag[SELECT_STAGE].odd;
  assign accumulate_clear = tag[CLEAR_STAGE].first;
  assign result_ready = tag[READY_STAGE].valid & tag[READY_STAGE].last;

  always_comb begin
    datapath_enable = 1'b0;
    for (int stage = SELECT_STAGE; stage <= CLEAR_STAGE; stage++) begin
      datapath_enable |= tag[stage].valid;
    end
  end

  always_comb begin
    active = running | launch_pending;
    for (int stage = 1; stage <= READY_STAGE; stage++) begin
      active |= tag[stage].valid;
    end
  end

endmodule
