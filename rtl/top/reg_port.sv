// Register port and its crossing into the core clock
module reg_port (
  // register clock side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_core_pin_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // core clock side
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst_early_n,
  input  logic        access_stall,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    RETRY,
    ACK
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic [2:0]  cfg_count;
  logic        cfg_up;
  logic        issue_ok;
  logic        req_toggle;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;

  logic        ack_sync;
  logic        core_up_sync;
  logic        core_pin_sync;
  logic        core_ok;
  logic        agree;

  logic        req_sync;
  logic        cfg_up_sync;
  logic        ack_toggle;
  logic        core_up;
  logic [3:0]  up_count;
  logic        busy;
  logic        abandoned;
  logic        track;
  logic        serve;
  logic [31:0] rdata_hold;

  // ---------------------------------------------------------------------
  // Register clock side

  // Bring the core state across
  bsr_sync #(
    .WIDTH (3)
  ) u_cfg_sync (
    .clk      (cfg_clk),
    .async_in ({ack_toggle, core_up, rst_core_pin_n}),
    .sync_out ({ack_sync, core_up_sync, core_pin_sync})
  );

  assign core_ok = core_pin_sync && core_up_sync;
  assign agree = (ack_sync == req_toggle);

  // Count out the wake-up after a register port reset
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_count <= '0;
      cfg_up <= 1'b0;
    end else begin
      if (cfg_count != 3'd7) begin
        cfg_count <= cfg_count + 1'b1;
      end
      cfg_up <= 1'b1;
    end
  end

  // The core stops following our toggle a few core cycles after cfg_up
  // rises, so hold off new requests until it surely has.
  assign issue_ok = (cfg_count == 3'd7);

  // Return the toggle to 0 only after cfg_up has fallen, so that the core
  // sees cfg_up low before it sees the toggle move and follows it.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (!cfg_up) begin
        req_toggle <= 1'b0;
      end
      cfg_state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (cfg_state)
        IDLE: begin
          if (reg_req && issue_ok && core_ok && agree) begin
            req_toggle <= ~req_toggle;
            cfg_state <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ok) begin
            cfg_state <= RETRY;
          end else if (agree) begin
            reg_ack <= 1'b1;
            cfg_state <= ACK;
          end
        end
        RETRY: begin
          if (core_ok && agree) begin
            req_toggle <= ~req_toggle;
            cfg_state <= WAIT;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            cfg_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Hold the request for the core
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_state == IDLE && reg_req && issue_ok && core_ok && agree) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Take the read data held by the core
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst_n && cfg_state == WAIT && core_ok && agree) begin
      reg_rdata <= rdata_hold;
    end
  end

  // ---------------------------------------------------------------------
  // Core clock side

  bsr_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (core_clk),
    .async_in ({req_toggle, cfg_up}),
    .sync_out ({req_sync, cfg_up_sync})
  );

  // Drop core_up with the undelayed reset, well ahead of the logic reset,
  // so that the register side sees it before any loaded toggle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_early_n || !core_rst_n) begin
      core_up <= 1'b0;
    end else if (&up_count) begin
      core_up <= 1'b1;
    end
  end

  // Count out the wake-up after a core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      up_count <= '0;
    end else if (!(&up_count)) begin
      up_count <= up_count + 1'b1;
    end
  end

  // Follow the register side's toggle while either side is waking up
  assign track = !core_rst_n || (!core_up && core_rst_early_n) || !cfg_up_sync;
  assign serve = core_up && cfg_up_sync && !busy && !access_stall && (req_sync != ack_toggle);

  always_ff @(posedge core_clk) begin
    if (track) begin
      ack_toggle <= req_sync;
    end else if (busy && access_done && !abandoned) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // Mark an access whose request a register port reset abandoned
  // Its answer can come long after the reset (a high-half codebook write
  // waits for the end of an RB), and must not answer the next request. The
  // next request is served once the abandoned access is done.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= serve;
      if (serve) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      abandoned <= busy && !access_done && (abandoned || !cfg_up_sync);
    end
  end

  // Copy the held request, stable since the toggle moved
  always_ff @(posedge core_clk) begin
    if (serve) begin
      access_write <= held_we;
      access_addr <= held_addr;
      access_wdata <= held_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (busy && access_done && !abandoned) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
