// Top-level beam datapath
module beam_path
  import bsr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,

  // settings
  input  logic [3:0]                  scale,
  input  logic [3:0]                  average_weight,
  input  logic                        average_reset,

  // resource block start
  input  logic                        rb_start,
  input  logic [TAG_WIDTH-1:0]        rb_tag,
  input  logic [PARTITIONS-1:0]       rb_missing,

  // partial sums
  input  logic [PARTITIONS-1:0]       psum_valid,
  input  logic [PARTITIONS-1:0][47:0] psum_data,
  input  logic [PARTITIONS-1:0][4:0]  psum_beam,
  input  logic [PARTITIONS-1:0][3:0]  psum_sc,
  input  logic [PARTITIONS-1:0]       psum_last,

  // sections
  output logic                        section_valid,
  output logic [127:0]                section_data,
  output logic                        section_first,
  output logic                        section_last,
  input  logic                        section_ready
);

  logic                        pass_restart;
  logic                        sample_valid;
  logic [4:0]                  sample_beam;
  logic [$clog2(MAC_COLUMNS)-1:0] sample_lane;
  logic [3:0]                  sample_sc;
  logic signed [15:0]          sample_real;
  logic signed [15:0]          sample_imag;
  logic [TAG_WIDTH-1:0]        current_tag;
  logic [PARTITIONS-1:0]       current_missing;
  logic                        rb_done;
  logic                        rb_bank;
  logic                        read_enable;
  logic                        read_bank;
  logic [7:0]                  read_address;
  logic [63:0]                 read_data;
  logic                        candidate_valid;
  logic [31:0]                 candidate_value;
  logic [4:0]                  candidate_beam;
  logic                        candidate_last;
  logic                        list_written;
  logic                        job_valid;
  logic [TAG_WIDTH-1:0]        job_tag;
  logic [PARTITIONS-1:0]       job_missing;
  logic                        job_bank;
  logic [SELECTED_BEAMS*5-1:0] job_list;
  logic                        job_list_valid;

  beam_sum u_beam_sum (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scale           (scale),
    .rb_start        (rb_start),
    .rb_tag          (rb_tag),
    .rb_missing      (rb_missing),
    .psum_valid      (psum_valid),
    .psum_data       (psum_data),
    .psum_beam       (psum_beam),
    .psum_sc         (psum_sc),
    .psum_last       (psum_last),
    .sample_valid    (sample_valid),
    .sample_beam     (sample_beam),
    .sample_lane     (sample_lane),
    .sample_sc       (sample_sc),
    .sample_real     (sample_real),
    .sample_imag     (sample_imag),
    .current_tag     (current_tag),
    .current_missing (current_missing),
    .rb_done         (rb_done),
    .rb_bank         (rb_bank),
    .read_enable     (read_enable),
    .read_bank       (read_bank),
    .read_address    (read_address),
    .read_data       (read_data)
  );

  power_avg u_power_avg (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .average_weight  (average_weight),
    .average_reset   (average_reset),
    .sample_valid    (sample_valid),
    .sample_beam     (sample_beam),
    .sample_lane     (sample_lane),
    .sample_sc       (sample_sc),
    .sample_real     (sample_real),
    .sample_imag     (sample_imag),
    .sample_srs      (current_tag[9]),
    .sample_rb       (current_tag[4:0]),
    .candidate_valid (candidate_valid),
    .candidate_value (candidate_value),
    .candidate_beam  (candidate_beam),
    .candidate_last  (candidate_last),
    .pass_restart    (pass_restart),
    .list_written    (list_written)
  );

  beam_select u_beam_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .average_reset   (average_reset),
    .rb_done         (rb_done),
    .rb_bank         (rb_bank),
    .rb_tag          (current_tag),
    .rb_missing      (current_missing),
    .candidate_valid (candidate_valid),
    .candidate_value (candidate_value),
    .candidate_beam  (candidate_beam),
    .candidate_last  (candidate_last),
    .pass_restart    (pass_restart),
    .list_written    (list_written),
    .job_valid       (job_valid),
    .job_tag         (job_tag),
    .job_missing     (job_missing),
    .job_bank        (job_bank),
    .job_list        (job_list),
    .job_list_valid  (job_list_valid)
  );

  recompress u_recompress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .job_valid      (job_valid),
    .job_tag        (job_tag),
    .job_missing    (job_missing),
    .job_bank       (job_bank),
    .job_list       (job_list),
    .job_list_valid (job_list_valid),
    .read_enable    (read_enable),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .read_data      (read_data),
    .section_valid  (section_valid),
    .section_data   (section_data),
    .section_first  (section_first),
    .section_last   (section_last),
    .section_ready  (section_ready)
  );

endmodule
