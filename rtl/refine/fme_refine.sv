// ============================================================================
// fme_refine.sv   Fractional refinement partition of one AMP shape
// ============================================================================

module fme_refine
  import fme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   wr_valid,
  input  logic                   wr_kind,
  input  logic                   wr_first,
  input  logic                   wr_buf,
  input  logic [BEAT_BITS-1:0]   wr_data,
  input  logic                   job_valid,
  input  logic [JOB_BITS-1:0]    job_data,
  input  logic                   job_last,
  output logic                   out_valid,
  output logic [RESULT_BITS-1:0] out_data,
  output logic                   buf_free,
  output logic                   buf_busy,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                 reset_n;
  logic                 reset;
  logic                 write_valid;
  logic                 write_kind;
  logic                 write_first;
  logic                 write_buffer;
  logic [BEAT_BITS-1:0] write_data;
  logic                 job_beat_valid;
  logic [JOB_BITS-1:0]  job_beat;
  logic                 job_beat_last;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign reset = !reset_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid    <= 1'b0;
      job_beat_valid <= 1'b0;
    end else begin
      write_valid    <= wr_valid;
      job_beat_valid <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_kind    <= wr_kind;
    write_first   <= wr_first;
    write_buffer  <= wr_buf;
    write_data    <= wr_data;
    job_beat      <= job_data;
    job_beat_last <= job_last;
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [WINDOW_BANKS-1:0]                       window_write_enable;
  logic [ADDRESS_BITS-1:0]                       window_write_address;
  logic [WINDOW_BANKS-1:0]                       window_read_enable;
  logic [WINDOW_BANKS-1:0][ADDRESS_BITS-1:0]     window_read_address;
  logic [WINDOW_BANKS-1:0][GROUP_BITS-1:0]       window_read_data;
  logic [CURRENT_BANKS-1:0]                      current_write_enable;
  logic [ADDRESS_BITS-1:0]                       current_write_address;
  logic [CURRENT_BANKS-1:0]                      current_read_enable;
  logic [CURRENT_BANKS-1:0][ADDRESS_BITS-1:0]    current_read_address;
  logic [CURRENT_BANKS-1:0][GROUP_BITS-1:0]      current_read_data;

  fme_refine_write u_write (
    .clock                 (clk),
    .reset                 (reset),
    .valid                 (write_valid),
    .kind                  (write_kind),
    .first                 (write_first),
    .buffer                (write_buffer),
    .window_write_enable   (window_write_enable),
    .window_write_address  (window_write_address),
    .current_write_enable  (current_write_enable),
    .current_write_address (current_write_address)
  );

  // Even banks take the first group of a beat, odd banks the second
  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : g_window
    fme_refine_memory u_bank (
      .clock         (clk),
      .read_enable   (window_read_enable[bank]),
      .read_address  (window_read_address[bank]),
      .read_data     (window_read_data[bank]),
      .write_enable  (window_write_enable[bank]),
      .write_address (window_write_address),
      .write_data    (write_data[(bank%2)*GROUP_BITS +: GROUP_BITS])
    );
  end

  for (genvar bank = 0; bank < CURRENT_BANKS; bank++) begin : g_current
    fme_refine_memory u_bank (
      .clock         (clk),
      .read_enable   (current_read_enable[bank]),
      .read_address  (current_read_address[bank]),
      .read_data     (current_read_data[bank]),
      .write_enable  (current_write_enable[bank]),
      .write_address (current_write_address),
      .write_data    (write_data[bank*GROUP_BITS +: GROUP_BITS])
    );
  end

  // ==========================================================================
  // Job and search control
  // ==========================================================================

  logic [1:0]                                   job_pending;
  logic                                         job_receiving;
  logic                                         job_take;
  logic                                         job_take_slot;
  logic                                         job_slot;
  logic                                         job_cu_large;
  logic                                         job_pu0_small;
  logic [LAMBDA_BITS-1:0]                       job_lambda;
  logic [2:0]                                   job_merges;
  logic [VECTOR_BITS-1:0]                       job_start_0;
  logic [VECTOR_BITS-1:0]                       job_start_1;
  logic [VECTOR_BITS-1:0]                       job_predictor;
  logic [MERGE_CANDIDATES-1:0][VECTOR_BITS-1:0] job_merge;

  fme_refine_job u_job (
    .clock       (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .valid       (job_beat_valid),
    .data        (job_beat),
    .last        (job_beat_last),
    .take        (job_take),
    .take_slot   (job_take_slot),
    .pending     (job_pending),
    .receiving   (job_receiving),
    .cu_large    (job_cu_large),
    .pu0_small   (job_pu0_small),
    .lambda      (job_lambda),
    .merges      (job_merges),
    .start_0     (job_start_0),
    .start_1     (job_start_1),
    .predictor   (job_predictor),
    .merge       (job_merge)
  );

  logic                                 issue_valid;
  logic [WINDOW_GROUP_BITS-1:0]         issue_group;
  logic                                 issue_offset;
  logic [1:0]                           issue_hphase;
  logic [1:0]                           issue_vphase;
  logic                                 issue_current;
  logic [CURRENT_GROUP_BITS-1:0]        issue_current_group;
  row_tag_t                             issue_tag;
  logic [DELTA_BITS-1:0]                delta_x;
  logic [DELTA_BITS-1:0]                delta_y;
  logic [OFFSET_BITS-1:0]               half_x;
  logic [OFFSET_BITS-1:0]               half_y;
  logic                                 rate_start;
  logic                                 rate_quarter;
  logic                                 step_done;
  logic [CANDIDATE_ID_BITS-1:0]         best_id;
  logic [5:0]                           best_offset;
  logic [CANDIDATE_ID_BITS-1:0]         satd_id;
  logic [CANDIDATES-1:0]                satd_select;
  logic [5:0]                           satd_offset;
  logic [SATD_BITS-1:0]                 best_satd;
  logic [BINS_BITS-1:0]                 best_bins;
  logic                                 result_valid;
  logic [RESULT_BITS-1:0]               result_data;
  logic                                 running;

  fme_refine_search u_search (
    .clock               (clk),
    .reset               (reset),
    .job_pending         (job_pending),
    .job_take            (job_take),
    .job_take_slot       (job_take_slot),
    .job_slot            (job_slot),
    .job_cu_large        (job_cu_large),
    .job_pu0_small       (job_pu0_small),
    .job_merges          (job_merges),
    .job_start_0         (job_start_0),
    .job_start_1         (job_start_1),
    .job_predictor       (job_predictor),
    .job_merge           (job_merge),
    .issue_valid         (issue_valid),
    .issue_group         (issue_group),
    .issue_offset        (issue_offset),
    .issue_hphase        (issue_hphase),
    .issue_vphase        (issue_vphase),
    .issue_current       (issue_current),
    .issue_current_group (issue_current_group),
    .issue_tag           (issue_tag),
    .delta_x             (delta_x),
    .delta_y             (delta_y),
    .half_x              (half_x),
    .half_y              (half_y),
    .rate_start          (rate_start),
    .rate_quarter        (rate_quarter),
    .satd_select         (satd_select),
    .satd_offset         (satd_offset),
    .step_done           (step_done),
    .best_id             (best_id),
    .best_offset         (best_offset),
    .best_satd           (best_satd),
    .best_bins           (best_bins),
    .result_valid        (result_valid),
    .result_data         (result_data),
    .running             (running)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic                                               segment_valid;
  logic [SEGMENT_PIXELS-1:0][PIXEL_BITS-1:0]          segment;
  logic [PIXELS_PER_CYCLE-1:0][PHASE_COPIES-1:0][3:1] segment_select;
  logic [1:0]                                         segment_vphase;
  row_tag_t                                           segment_tag;
  logic                                               filtered_valid;
  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] filtered;
  logic [1:0]                                         filtered_vphase;
  row_tag_t                                           filtered_tag;
  logic                                               predicted_valid;
  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]        predicted;
  row_tag_t                                           predicted_tag;
  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]        current;
  logic                                               satd_valid;
  logic                                               satd_step_last;
  logic [SATD_BITS-1:0]                               satd;

  fme_refine_fetch u_fetch (
    .clock          (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .buffer         (job_slot),
    .issue_valid    (issue_valid),
    .issue_group    (issue_group),
    .issue_offset   (issue_offset),
    .issue_hphase   (issue_hphase),
    .issue_vphase   (issue_vphase),
    .issue_tag      (issue_tag),
    .read_enable    (window_read_enable),
    .read_address   (window_read_address),
    .read_data      (window_read_data),
    .segment_valid  (segment_valid),
    .segment        (segment),
    .segment_select (segment_select),
    .segment_vphase (segment_vphase),
    .segment_tag    (segment_tag)
  );

  fme_refine_current u_current (
    .clock        (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .buffer       (job_slot),
    .issue_valid  (issue_current),
    .issue_group  (issue_current_group),
    .read_enable  (current_read_enable),
    .read_address (current_read_address),
    .read_data    (current_read_data),
    .current      (current)
  );

  fme_refine_hfilter u_hfilter (
    .clock           (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .segment_valid   (segment_valid),
    .segment         (segment),
    .segment_select  (segment_select),
    .segment_vphase  (segment_vphase),
    .segment_tag     (segment_tag),
    .filtered_valid  (filtered_valid),
    .filtered        (filtered),
    .filtered_vphase (filtered_vphase),
    .filtered_tag    (filtered_tag)
  );

  fme_refine_vfilter u_vfilter (
    .clock           (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .filtered_valid  (filtered_valid),
    .filtered        (filtered),
    .filtered_vphase (filtered_vphase),
    .filtered_tag    (filtered_tag),
    .predicted_valid (predicted_valid),
    .predicted       (predicted),
    .predicted_tag   (predicted_tag)
  );

  fme_refine_satd u_satd (
    .clock           (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .predicted_valid (predicted_valid),
    .predicted       (predicted),
    .predicted_tag   (predicted_tag),
    .current         (current),
    .satd_valid      (satd_valid),
    .satd_id         (satd_id),
    .satd_select     (satd_select),
    .satd_step_last  (satd_step_last),
    .satd            (satd)
  );

  fme_refine_score u_score (
    .clock          (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .lambda         (job_lambda),
    .delta_x        (delta_x),
    .delta_y        (delta_y),
    .half_x         (half_x),
    .half_y         (half_y),
    .rate_start     (rate_start),
    .rate_quarter   (rate_quarter),
    .satd_valid     (satd_valid),
    .satd_id        (satd_id),
    .satd_select    (satd_select),
    .satd_step_last (satd_step_last),
    .satd           (satd),
    .satd_offset    (satd_offset),
    .step_done      (step_done),
    .best_id        (best_id),
    .best_offset    (best_offset),
    .best_satd      (best_satd),
    .best_bins      (best_bins)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic result_clock;

  fme_clock_gate u_result_gate (
    .clock       (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      buf_free  <= 1'b0;
      buf_busy  <= 1'b0;
    end else begin
      out_valid <= result_valid;
      buf_free  <= result_valid;
      buf_busy  <= running || job_receiving || (job_pending != 2'b00) || job_beat_valid;
    end
  end

  always_ff @(posedge result_clock) begin
    out_data <= result_data;
  end

  // ==========================================================================
  // Buffer credit check
  // ==========================================================================

  // The check is armed only once the partition has been in reset for six
  // edges in a row. From a random start the top's reset needs five flops to
  // get here, and the false values ahead of it can look like a short reset
  // of up to four edges. The shortest legal reset gives seven, so every later
  // reset must be long enough to arm the check again.
`ifndef SYNTHESIS
  int unsigned reset_edges = 0;
  bit          check_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_edges <= reset ? reset_edges + 1 : 0;
    if (reset && (reset_edges >= 5))
      check_armed <= 1'b1;
    if (check_armed && !reset && (reset_edges != 0))
      assert (reset_edges >= 6)
        else $error("partition reset of %0d edges, too short to arm the buffer check", reset_edges);
  end
`endif

  // A buffer holds its job from the last job beat until the result is sent.
  // Synthesis still elaborates the condition of this process, so only its
  // body is left out, which keeps the partition's netlist unchanged.
  always_ff @(posedge clk) begin
    if (!reset && wr_valid) begin
`ifndef SYNTHESIS
      if (check_armed)
        assert (!job_pending[wr_buf] && !(running && (job_slot == wr_buf)))
          else $error("write beat into buffer %0d, which holds a job whose result is not sent", wr_buf);
`endif
    end
  end

endmodule
