// Section queue
module section_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  air_time,
  input  logic [15:0]  guard,

  // sections from recompression
  input  logic         section_valid,
  input  logic [127:0] section_data,
  input  logic         section_first,
  input  logic         section_last,
  output logic         section_ready,

  // egress side
  output logic         section_committed,
  input  logic         section_release,
  input  logic         read_request,
  input  logic [8:0]   read_address,
  input  logic [1:0]   read_tag,
  output logic         read_valid,
  output logic [1:0]   read_valid_tag,
  output logic [127:0] read_data,

  // counter events
  output logic         queue_late,
  output logic         queue_order,
  output logic         queue_overflow
);

  localparam int WORDS = 512;
  localparam logic [3:0] LAST_WORD = 4'(bsr_pkg::SECTION_WORDS - 1);
  localparam logic [9:0] SECTION_SIZE = 10'(bsr_pkg::SECTION_WORDS);

  typedef enum logic [2:0] {
    S_HEADER,
    S_CHECK,
    S_DECIDE,
    S_BODY,
    S_DISCARD
  } queue_state_t;

  queue_state_t state;

  logic [127:0] header;
  logic         header_last;
  logic [63:0]  guard_limit;
  logic [63:0]  last_time;
  logic [63:0]  last_plus_32;
  logic         last_valid;
  logic         order_flag;
  logic         late_flag;
  logic         room_flag;

  logic [9:0]   used_words;
  logic [8:0]   write_base;
  logic [3:0]   write_index;

  logic         stage_valid;
  logic         stage_last;
  logic [8:0]   stage_address;
  logic [127:0] stage_data;
  logic         stage_issue;
  logic         stage_free;
  logic         push;
  logic [127:0] push_data;
  logic         push_last;

  logic [1:0]   ram_enable;
  logic [1:0]   ram_write;
  logic [7:0]   ram_address [2];
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data [2];
  logic [127:0] capture [2];

  logic         read_valid_1;
  logic         read_valid_2;
  logic         read_bank_1;
  logic         read_bank_2;
  logic         read_bank_3;
  logic [1:0]   read_tag_1;
  logic [1:0]   read_tag_2;

  logic         accept;
  logic         commit;

  // ---------------------------------------------------------------------
  // Admission

  always_ff @(posedge clk) begin
    guard_limit <= air_time + {48'd0, guard};
  end

  // Flag the header against the air time of its arrival cycle
  always_ff @(posedge clk) begin
    order_flag <= last_valid && (header[63:0] < last_time);
    late_flag <= (header[63:0] < guard_limit) || (last_valid && (header[63:0] < last_plus_32));
    room_flag <= (10'(WORDS) - used_words) >= SECTION_SIZE;
  end

  assign stage_free = !stage_valid || stage_issue;
  assign accept = (state == S_DECIDE) && !order_flag && !late_flag && room_flag && stage_free;

  always_comb begin
    case (state)
      S_HEADER: section_ready = 1'b1;
      S_BODY: section_ready = stage_free;
      S_DISCARD: section_ready = 1'b1;
      default: section_ready = 1'b0;
    endcase
  end

  // Gate the header register outside header words
  logic header_clk;

  bsr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (section_valid && section_ready && state == S_HEADER),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= section_data;
    header_last <= section_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_HEADER;
      queue_late <= 1'b0;
      queue_order <= 1'b0;
      queue_overflow <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      queue_late <= 1'b0;
      queue_order <= 1'b0;
      queue_overflow <= 1'b0;
      case (state)
        S_HEADER: begin
          if (section_valid && section_first) begin
            state <= S_CHECK;
          end
        end
        S_CHECK: begin
          state <= S_DECIDE;
        end
        S_DECIDE: begin
          if (order_flag || late_flag || !room_flag) begin
            queue_order <= order_flag;
            queue_late <= !order_flag && late_flag;
            queue_overflow <= !order_flag && !late_flag;
            state <= header_last ? S_HEADER : S_DISCARD;
          end else if (stage_free) begin
            last_valid <= 1'b1;
            state <= header_last ? S_HEADER : S_BODY;
          end
        end
        S_BODY: begin
          if (push && push_last) begin
            state <= section_last ? S_HEADER : S_DISCARD;
          end
        end
        default: begin
          if (section_valid && section_last) begin
            state <= S_HEADER;
          end
        end
      endcase
    end
  end

  logic last_time_clk;

  bsr_clock_gate u_last_time_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (last_time_clk)
  );

  always_ff @(posedge last_time_clk) begin
    last_time <= header[63:0];
  end

  always_ff @(posedge clk) begin
    last_plus_32 <= last_time + 64'd32;
  end

  // ---------------------------------------------------------------------
  // Write staging

  assign push = accept || (state == S_BODY && section_valid && section_ready);
  assign push_data = accept ? header : section_data;
  assign push_last = accept ? header_last : (section_last || write_index == LAST_WORD);

  // Gate the write pointer and the staging between pushes
  logic pointer_clk;
  logic stage_clk;

  bsr_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || push),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  bsr_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      write_base <= '0;
      write_index <= '0;
    end else if (accept) begin
      if (header_last) begin
        write_base <= write_base + 9'(bsr_pkg::SECTION_WORDS);
      end
      write_index <= 4'd1;
    end else begin
      if (push_last) begin
        write_base <= write_base + 9'(bsr_pkg::SECTION_WORDS);
      end
      write_index <= write_index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (push) begin
      stage_valid <= 1'b1;
    end else if (stage_issue) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_address <= write_base + 9'(accept ? 4'd0 : write_index);
    stage_data <= push_data;
    stage_last <= push_last;
  end

  // ---------------------------------------------------------------------
  // SRAM ports

  // Give a read its bank first, the write waits for a free cycle
  assign stage_issue = stage_valid && !(read_request && read_address[8] == stage_address[8]);
  assign commit = stage_issue && stage_last;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable[b] <= 1'b0;
        ram_write[b] <= 1'b0;
      end else begin
        ram_enable[b] <= (read_request && read_address[8] == 1'(b)) || (stage_issue && stage_address[8] == 1'(b));
        ram_write[b] <= !(read_request && read_address[8] == 1'(b)) && stage_issue && stage_address[8] == 1'(b);
      end
    end

    always_ff @(posedge clk) begin
      if (read_request && read_address[8] == 1'(b)) begin
        ram_address[b] <= read_address[7:0];
      end else if (stage_issue && stage_address[8] == 1'(b)) begin
        ram_address[b] <= stage_address[7:0];
      end
    end

    bsr_ram_256x128 u_ram (
      .clk        (clk),
      .test_mode  (test_mode),
      .enable     (ram_enable[b]),
      .write      (ram_write[b]),
      .address    (ram_address[b]),
      .write_data (ram_write_data),
      .read_data  (ram_read_data[b])
    );

    always_ff @(posedge clk) begin
      capture[b] <= ram_read_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_issue) begin
      ram_write_data <= stage_data;
    end
  end

  // Read return, three cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_valid_1 <= read_request;
      read_valid_2 <= read_valid_1;
      read_valid <= read_valid_2;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_1 <= read_address[8];
    read_bank_2 <= read_bank_1;
    read_bank_3 <= read_bank_2;
    read_tag_1 <= read_tag;
    read_tag_2 <= read_tag_1;
    read_valid_tag <= read_tag_2;
  end

  assign read_data = read_bank_3 ? capture[1] : capture[0];

  // ---------------------------------------------------------------------
  // Occupancy

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_words <= '0;
    end else begin
      used_words <= used_words + (accept ? SECTION_SIZE : 10'd0) - (section_release ? SECTION_SIZE : 10'd0);
    end
  end

  // Announce a section once its last word is on its way into the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section_committed <= 1'b0;
    end else begin
      section_committed <= commit;
    end
  end

endmodule
