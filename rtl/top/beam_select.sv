// Strongest beam selection
module beam_select
  import bsr_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic                       average_reset,

  // resource block written
  input  logic                       rb_done,
  input  logic                       rb_bank,
  input  logic [TAG_WIDTH-1:0]       rb_tag,
  input  logic [PARTITIONS-1:0]      rb_missing,

  // updated averages
  input  logic                       candidate_valid,
  input  logic [31:0]                candidate_value,
  input  logic [4:0]                 candidate_beam,
  input  logic                       candidate_last,
  input  logic                       pass_restart,
  output logic                       list_written,

  // section job
  output logic                       job_valid,
  output logic [TAG_WIDTH-1:0]       job_tag,
  output logic [PARTITIONS-1:0]      job_missing,
  output logic                       job_bank,
  output logic [SELECTED_BEAMS*5-1:0] job_list,
  output logic                       job_list_valid
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    WRITE,
    COMMIT,
    LOOKUP
  } state_t;

  state_t state;

  logic [4:0]                 rb_index;
  logic                       srs;
  logic [RBS_PER_SYMBOL-1:0]  list_valid;
  logic                       stored_list;
  logic [1:0]                 lookup_step;

  // sorted list, strongest first
  logic [SELECTED_BEAMS-1:0]         entry_valid;
  logic [SELECTED_BEAMS-1:0][31:0]   entry_value;
  logic [SELECTED_BEAMS-1:0][4:0]    entry_beam;

  // insertion stage
  logic                              insert_valid;
  logic                              insert_last;
  logic [31:0]                       insert_value;
  logic [4:0]                        insert_beam;
  logic [SELECTED_BEAMS-1:0]         beats;
  logic [SELECTED_BEAMS*5-1:0]       entry_list;

  // list memory
  logic        ram_enable;
  logic        ram_write;
  logic [4:0]  ram_address;
  logic [45:0] ram_write_data;
  // Bits 45:41 of a list word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        capture_list;

  assign srs = rb_tag[9];
  assign stored_list = (rb_tag[4:0] < 5'(RBS_PER_SYMBOL)) && list_valid[rb_tag[4:0]] && !average_reset;

  always_comb begin
    for (int j = 0; j < SELECTED_BEAMS; j++) begin
      entry_list[5*j +: 5] = entry_beam[j];
    end
  end

  // Compare the candidate with every entry. A later beam never beats an
  // equal average, so ties keep the lower beam number first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= candidate_valid && state == COLLECT && !pass_restart;
    end
    insert_last <= candidate_last;
    insert_value <= candidate_value;
    insert_beam <= candidate_beam;
    for (int i = 0; i < SELECTED_BEAMS; i++) begin
      beats[i] <= !entry_valid[i] || (candidate_value > entry_value[i]);
    end
  end

  // Insert and shift the weaker entries down
  always_ff @(posedge clk) begin
    if (!rst_n || pass_restart || (rb_done && srs)) begin
      entry_valid <= '0;
    end else if (insert_valid) begin
      for (int i = 0; i < SELECTED_BEAMS; i++) begin
        if (beats[i]) begin
          entry_valid[i] <= (i > 0 && beats[i - 1]) ? entry_valid[i - 1] : 1'b1;
        end
      end
    end
  end

  // Gate each entry outside its own inserts
  for (genvar i = 0; i < SELECTED_BEAMS; i++) begin : g_entry
    logic entry_clk;

    bsr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (insert_valid && beats[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (i == 0) begin : g_first
      always_ff @(posedge entry_clk) begin
        entry_value[i] <= insert_value;
        entry_beam[i] <= insert_beam;
      end
    end else begin : g_other
      always_ff @(posedge entry_clk) begin
        if (beats[i - 1]) begin
          entry_value[i] <= entry_value[i - 1];
          entry_beam[i] <= entry_beam[i - 1];
        end else begin
          entry_value[i] <= insert_value;
          entry_beam[i] <= insert_beam;
        end
      end
    end
  end

  // Sequence one resource block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      list_valid <= '0;
      list_written <= 1'b0;
      job_valid <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      capture_list <= 1'b0;
    end else begin
      list_written <= 1'b0;
      job_valid <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      capture_list <= ram_enable && !ram_write;

      if (average_reset) begin
        list_valid <= '0;
      end

      case (state)
        IDLE: begin
        end

        COLLECT: begin
          if (insert_valid && insert_last && !pass_restart) begin
            state <= WRITE;
          end
        end

        WRITE: begin
          if (pass_restart) begin
            state <= COLLECT;
          end else begin
            ram_enable <= 1'b1;
            ram_write <= 1'b1;
            list_written <= 1'b1;
            state <= COMMIT;
          end
        end

        // A restarted update sorts again. A reset that meets the commit of an
        // update from the new powers alone still clears the list flag.
        COMMIT: begin
          if (pass_restart) begin
            state <= COLLECT;
          end else begin
            if (rb_index < 5'(RBS_PER_SYMBOL) && !average_reset) begin
              list_valid[rb_index] <= 1'b1;
            end
            job_valid <= 1'b1;
            job_list <= entry_list;
            job_list_valid <= 1'b1;
            state <= IDLE;
          end
        end

        LOOKUP: begin
          if (lookup_step == 2'd1) begin
            job_valid <= 1'b1;
            state <= IDLE;
          end
          lookup_step <= lookup_step + 2'd1;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // Start on the last bank write of the resource block
      if (rb_done) begin
        if (srs) begin
          state <= COLLECT;
        end else if (stored_list) begin
          ram_enable <= 1'b1;
          lookup_step <= 2'd0;
          state <= LOOKUP;
        end else begin
          job_valid <= 1'b1;
          for (int j = 0; j < SELECTED_BEAMS; j++) begin
            job_list[5*j +: 5] <= 5'(j);
          end
          job_list_valid <= 1'b0;
          state <= IDLE;
        end
      end

      if (capture_list) begin
        job_list <= ram_read_data[SELECTED_BEAMS*5-1:0];
        job_list_valid <= ram_read_data[SELECTED_BEAMS*5];
      end
    end
  end

  // Gate the job fields between resource blocks. They hold through reset.
  logic job_clk;

  bsr_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (rst_n && rb_done),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_tag <= rb_tag;
    job_missing <= rb_missing;
    job_bank <= rb_bank;
    rb_index <= rb_tag[4:0];
  end

  always_ff @(posedge clk) begin
    if (rb_done) begin
      ram_address <= rb_tag[4:0];
    end
    ram_write_data <= {5'd0, 1'b1, entry_list};
  end

  bsr_ram_32x46 u_ram (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

endmodule
