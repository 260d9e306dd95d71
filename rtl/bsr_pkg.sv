// hesdin-bsr shared constants
package bsr_pkg;

  // mac array shape
  localparam int MAC_COLUMNS = 5;
  localparam int BEAMS = 32;
  localparam int BEAM_GROUPS = (BEAMS + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int ANTENNAS = 16;
  localparam int SUBCARRIERS = 12;
  localparam int RB_CYCLES = ANTENNAS * SUBCARRIERS * BEAM_GROUPS;

  // resource blocks and partitions
  localparam int RBS_PER_SYMBOL = 24;
  localparam int PARTITIONS = 4;

  // ingress packet
  localparam int HEADER_BEATS = 2;
  localparam int PAYLOAD_BEATS = 56;
  localparam int PACKET_BEATS = HEADER_BEATS + PAYLOAD_BEATS;

  // bank tag {timestamp, srs, symbol, rb}
  localparam int TAG_WIDTH = 74;

  // egress section
  localparam int SELECTED_BEAMS = 8;
  localparam int SECTION_BEATS = 30;
  localparam int SECTION_WORDS = 15;

  // sample widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int WEIGHT_WIDTH = 8;
  localparam int PRODUCT_WIDTH = 20;
  localparam int ACCUMULATOR_WIDTH = 24;

endpackage
