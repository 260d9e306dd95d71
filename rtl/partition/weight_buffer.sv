// Beam-group weight buffer
module weight_buffer
  import bsr_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // group loads
  input  logic                                    load_first,
  input  logic                                    load_next,
  output logic                                    read,
  output logic [6:0]                              read_address,
  input  logic [63:0]                             read_data,

  // weights in use
  input  logic                                    swap,
  input  logic                                    advance,
  output logic [MAC_COLUMNS*2*WEIGHT_WIDTH-1:0]   weights
);

  localparam int WEIGHT_PAIR = 2 * WEIGHT_WIDTH;
  localparam int WORD_BEAMS = 64 / WEIGHT_PAIR;
  localparam int WORD_GROUPS = 128 / ANTENNAS;
  localparam int WORD_GROUP_BITS = $clog2(WORD_GROUPS);
  localparam int ENTRY_WIDTH = MAC_COLUMNS * WEIGHT_PAIR;
  localparam int COUNT_BITS = $clog2(2 * ANTENNAS);
  localparam int GROUP_BITS = $clog2(BEAM_GROUPS);
  localparam int OFFSET_BITS = $clog2(WORD_BEAMS);

  typedef struct packed {
    logic                   valid;
    logic                   read;
    logic                   high;
    logic [OFFSET_BITS-1:0] offset;
  } step_t;

  logic                     loading;
  logic [COUNT_BITS-1:0]    count;
  logic [GROUP_BITS-1:0]    group;
  logic [WORD_GROUP_BITS:0] first_word_group;
  logic [WORD_GROUP_BITS:0] word_group;
  logic [OFFSET_BITS-1:0]   offset;

  step_t step [1:3];

  logic                   low_clk;
  logic                   high_clk;
  logic [63:0]            staged_low;
  logic [63:0]            staged_high;
  logic [127:0]           staged;
  logic [ENTRY_WIDTH-1:0] entry;
  logic                   insert;
  logic                   current;
  logic [ENTRY_WIDTH-1:0] ring_head [2];

  // Count the two words of each antenna through a load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      count <= '0;
      group <= '0;
    end else if (load_first || load_next) begin
      loading <= 1'b1;
      count <= '0;
      group <= load_first ? '0 : group + GROUP_BITS'(1);
    end else if (loading) begin
      count <= count + COUNT_BITS'(1);
      if (count == '1) begin
        loading <= 1'b0;
      end
    end
  end

  // Find the codebook words that hold the group's beams. Five beams from
  // beam MAC_COLUMNS x group on span two words. The last group has no beam in
  // the second word, so that read is skipped and the idle columns take
  // whatever the staging register holds.
  assign first_word_group = (WORD_GROUP_BITS + 1)'((MAC_COLUMNS * group) / WORD_BEAMS);
  assign offset = OFFSET_BITS'((MAC_COLUMNS * group) % WORD_BEAMS);
  assign word_group = first_word_group + (WORD_GROUP_BITS + 1)'(count[0]);
  assign read = loading && (word_group < (WORD_GROUP_BITS + 1)'(WORD_GROUPS));
  assign read_address = {word_group[WORD_GROUP_BITS-1:0], count[COUNT_BITS-1:1]};

  // Follow each read through the macro input register and the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        step[stage] <= '0;
      end
    end else begin
      step[1].valid <= loading;
      step[1].read <= read;
      step[1].high <= count[0];
      step[1].offset <= offset;
      step[2] <= step[1];
      step[3] <= step[2];
    end
  end

  // Capture each word straight from the macro
  bsr_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (step[2].read & ~step[2].high),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  bsr_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (step[2].read & step[2].high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    staged_low <= read_data;
  end

  always_ff @(posedge high_clk) begin
    staged_high <= read_data;
  end

  // Join the group's beams of one antenna
  assign staged = {staged_high, staged_low};
  assign entry = staged[WEIGHT_PAIR * step[3].offset +: ENTRY_WIDTH];
  assign insert = step[3].valid & step[3].high;

  // Select the ring in use, which changes with the first word of each group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= 1'b0;
    end else if (swap) begin
      current <= ~current;
    end
  end

  // Rotate the ring in use by one antenna a word and shift loads into the other
  for (genvar index = 0; index < 2; index++) begin : g_ring
    logic                   in_use;
    logic                   ring_clk;
    logic [ENTRY_WIDTH-1:0] ring [ANTENNAS];

    assign in_use = current == 1'(index);

    bsr_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (in_use ? advance : insert),
      .test_enable (scan_en),
      .gated_clk   (ring_clk)
    );

    always_ff @(posedge ring_clk) begin
      for (int antenna = 0; antenna < ANTENNAS - 1; antenna++) begin
        ring[antenna] <= ring[antenna + 1];
      end
      ring[ANTENNAS-1] <= in_use ? ring[0] : entry;
    end

    assign ring_head[index] = ring[0];
  end

  assign weights = current ? ring_head[1] : ring_head[0];

endmodule
