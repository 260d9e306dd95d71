// Bank handshake, core side
module bank_control_core
  import bsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_n_sync,

  // port side, synchronized
  input  logic [1:0]           port_toggle,
  input  logic                 port_up,

  // tags held by the port side
  input  logic [TAG_WIDTH-1:0] tag0,
  input  logic [TAG_WIDTH-1:0] tag1,

  // alignment requests, registered
  input  logic                 rb_start,
  input  logic                 bank_drop,

  // MAC array
  output logic                 start,
  output logic                 start_bank,
  input  logic                 bank_release,
  input  logic                 release_bank,

  output logic [1:0]           core_toggle,
  output logic [1:0]           core_busy,
  output logic                 core_up,
  output logic                 bank_ready,
  output logic [TAG_WIDTH-1:0] bank_tag,
  output logic                 port_up_out
);

  localparam int GUARD_CYCLES = 15;

  logic [1:0] waiting;
  logic [1:0] running;
  logic       older;
  logic [3:0] guard_count;

  // Offer the oldest waiting bank
  logic offered_valid;
  logic offered;

  assign offered_valid = |waiting;
  assign offered = (waiting == 2'b11) ? older : waiting[1];

  // Keep a waiting bank for a while after the port goes down, since an RB
  // start sent before the top saw the port fall may still arrive.
  logic guard_done;

  assign guard_done = guard_count == 4'(GUARD_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n || port_up) begin
      guard_count <= '0;
    end else if (!guard_done) begin
      guard_count <= guard_count + 4'd1;
    end
  end

  // Start, drop, release and take banks
  logic       do_start;
  logic       do_drop;
  logic       do_release;
  logic       give_back;
  logic [1:0] take;
  logic [1:0] leave;
  logic [1:0] flip;
  logic [1:0] waiting_next;
  logic [1:0] running_next;
  logic       older_next;

  assign do_start = rb_start & offered_valid;
  assign do_drop = bank_drop & offered_valid & ~rb_start;
  assign do_release = bank_release & running[release_bank];
  assign give_back = ~port_up & guard_done;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic offered_here;
    logic released_here;

    assign offered_here = offered_valid & (offered == 1'(bank));
    assign released_here = do_release & (release_bank == 1'(bank));

    assign take[bank] = core_up & port_up & (port_toggle[bank] != core_toggle[bank])
                        & ~waiting[bank] & ~running[bank];
    assign leave[bank] = (offered_here & (do_start | do_drop)) | give_back;
    assign flip[bank] = (offered_here & do_drop) | released_here | (give_back & waiting[bank]);
    assign waiting_next[bank] = (waiting[bank] & ~leave[bank]) | take[bank];
    assign running_next[bank] = (running[bank] & ~released_here) | (offered_here & do_start);
  end

  // A newly taken bank is younger than one already waiting
  always_comb begin
    if (waiting_next != 2'b11) begin
      older_next = waiting_next[1];
    end else if (take == 2'b10) begin
      older_next = 1'b0;
    end else if (take == 2'b01) begin
      older_next = 1'b1;
    end else begin
      older_next = older;
    end
  end

  // Load the port toggles in reset, which returns every bank passed over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_toggle <= port_toggle;
      waiting <= '0;
      running <= '0;
      older <= 1'b0;
      core_busy <= '0;
    end else begin
      core_toggle <= core_toggle ^ flip;
      waiting <= waiting_next;
      running <= running_next;
      older <= older_next;
      core_busy <= waiting_next | running_next | waiting | running;
    end
  end

  // Come up a cycle after the toggles are loaded
  always_ff @(posedge clk) begin
    core_up <= rst_n & rst_n_sync;
  end

  // Register the offer and the start
  logic offered_next;

  assign offered_next = (waiting_next == 2'b11) ? older_next : waiting_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ready <= 1'b0;
      bank_tag <= '0;
      start <= 1'b0;
      start_bank <= 1'b0;
      port_up_out <= 1'b0;
    end else begin
      bank_ready <= (|waiting_next) & port_up;
      if (|waiting_next) begin
        bank_tag <= offered_next ? tag1 : tag0;
      end
      start <= do_start;
      start_bank <= offered;
      port_up_out <= port_up;
    end
  end

endmodule
