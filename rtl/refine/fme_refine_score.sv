// ============================================================================
// fme_refine_score.sv   Candidate rates, costs and best position
// ============================================================================

module fme_refine_score
  import fme_pkg::*;
(
  input  logic                         clock,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic [LAMBDA_BITS-1:0]       lambda,
  input  logic [DELTA_BITS-1:0]        delta_x,
  input  logic [DELTA_BITS-1:0]        delta_y,
  input  logic [OFFSET_BITS-1:0]       half_x,
  input  logic [OFFSET_BITS-1:0]       half_y,
  input  logic                         rate_start,
  input  logic                         rate_quarter,
  input  logic                         satd_valid,
  input  logic [CANDIDATE_ID_BITS-1:0] satd_id,
  input  logic [CANDIDATES-1:0]        satd_select,
  input  logic                         satd_step_last,
  input  logic [SATD_BITS-1:0]         satd,
  input  logic [5:0]                   satd_offset,
  output logic                         step_done,
  output logic [CANDIDATE_ID_BITS-1:0] best_id,
  output logic [5:0]                   best_offset,
  output logic [SATD_BITS-1:0]         best_satd,
  output logic [BINS_BITS-1:0]         best_bins
);

  localparam int TABLE_ENTRIES = 9;

  // Lambda of the running job, a cycle after the job is taken. The first
  // rate needs it four cycles after that.
  logic [LAMBDA_BITS-1:0] job_lambda;

  always_ff @(posedge clock) begin
    job_lambda <= lambda;
  end

  // ==========================================================================
  // Rate unit
  // ==========================================================================

  // Rates of the start and half-pel positions are computed at the start of
  // the PU, those of the quarter-pel positions once H is known.
  logic                         rate_active;
  logic [2:0]                   rate_remaining;
  logic [CANDIDATE_ID_BITS-1:0] rate_id;
  logic [5:0]                   rate_offset;

  always_ff @(posedge clock) begin
    if (reset) begin
      rate_active    <= 1'b0;
      rate_remaining <= '0;
      rate_id        <= '0;
    end else if (rate_start) begin
      rate_active    <= 1'b1;
      rate_remaining <= rate_quarter ? 3'd3 : 3'd4;
      rate_id        <= rate_quarter ? ID_QUARTER : ID_START;
    end else if (rate_active) begin
      rate_active    <= (rate_remaining != 3'd0);
      rate_remaining <= rate_remaining - 3'd1;
      rate_id        <= rate_id + 4'd1;
    end
  end

  assign rate_offset = fixed_offset(rate_id, half_x, half_y);

  // Vector difference
  logic                         difference_valid;
  logic [CANDIDATE_ID_BITS-1:0] difference_id;
  logic [DELTA_BITS-1:0]        difference_x;
  logic [DELTA_BITS-1:0]        difference_y;

  always_ff @(posedge clock) begin
    if (reset) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= rate_active;
    end
  end

  always_ff @(posedge clock) begin
    if (rate_active) begin
      difference_id <= rate_id;
      difference_x  <= delta_x + {{(DELTA_BITS-3){rate_offset[2]}}, rate_offset[2:0]};
      difference_y  <= delta_y + {{(DELTA_BITS-3){rate_offset[5]}}, rate_offset[5:3]};
    end
  end

  // Bins
  logic                         bins_valid;
  logic [CANDIDATE_ID_BITS-1:0] bins_id;
  logic [BINS_BITS-1:0]         position_bins;

  always_ff @(posedge clock) begin
    if (reset) begin
      bins_valid <= 1'b0;
    end else begin
      bins_valid <= difference_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (difference_valid) begin
      bins_id       <= difference_id;
      position_bins <= 6'd1 + component_bins(difference_x) + component_bins(difference_y);
    end
  end

  // Rate table
  logic                                         table_clock;
  logic [TABLE_ENTRIES-1:0][RATE_BITS-1:0]      rate_table;
  logic [TABLE_ENTRIES-1:0][BINS_BITS-1:0]      bins_table;

  fme_clock_gate u_table_gate (
    .clock       (clock),
    .enable      (bins_valid),
    .test_enable (test_enable),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (bins_id == 4'(entry)) begin
        rate_table[entry] <= RATE_BITS'(job_lambda) * RATE_BITS'(position_bins);
        bins_table[entry] <= position_bins;
      end
    end
  end

  // ==========================================================================
  // Cost
  // ==========================================================================

  logic [MERGE_CANDIDATES-1:0][BINS_BITS-1:0] merge_bins;
  logic [MERGE_CANDIDATES-1:0][RATE_BITS-1:0] merge_rate;
  logic [RATE_BITS-1:0]                       rate;
  logic [BINS_BITS-1:0]                       candidate_bins;
  logic                         cost_valid;
  logic                         cost_step_last;
  logic [CANDIDATE_ID_BITS-1:0] cost_id;
  logic [5:0]                   cost_offset;
  logic [COST_BITS-1:0]         cost;
  logic [SATD_BITS-1:0]         cost_satd;
  logic [BINS_BITS-1:0]         cost_bins;
  logic [COST_BITS-1:0]         best_cost;

  // Merge flag plus truncated unary index, 2 to 5 bins, and lambda times
  // these by shift and add
  assign merge_bins[0] = 6'd2;
  assign merge_bins[1] = 6'd3;
  assign merge_bins[2] = 6'd4;
  assign merge_bins[3] = 6'd5;
  assign merge_bins[4] = 6'd5;
  assign merge_rate[0] = RATE_BITS'(job_lambda) << 1;
  assign merge_rate[1] = (RATE_BITS'(job_lambda) << 1) + RATE_BITS'(job_lambda);
  assign merge_rate[2] = RATE_BITS'(job_lambda) << 2;
  assign merge_rate[3] = (RATE_BITS'(job_lambda) << 2) + RATE_BITS'(job_lambda);
  assign merge_rate[4] = merge_rate[3];

  // The candidate's one-hot select keeps the fourteen-way choice to an AND-OR
  always_comb begin
    rate           = '0;
    candidate_bins = '0;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (satd_select[entry]) begin
        rate           = rate | rate_table[entry];
        candidate_bins = candidate_bins | bins_table[entry];
      end
    end
    for (int index = 0; index < MERGE_CANDIDATES; index++) begin
      if (satd_select[ID_MERGE + index]) begin
        rate           = rate | merge_rate[index];
        candidate_bins = candidate_bins | merge_bins[index];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= satd_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (satd_valid) begin
      cost_step_last <= satd_step_last;
      cost_id        <= satd_id;
      cost_offset    <= satd_offset;
      cost           <= COST_BITS'(satd) + COST_BITS'(rate);
      cost_satd      <= satd;
      cost_bins      <= candidate_bins;
    end
  end

  // ==========================================================================
  // Best position
  // ==========================================================================

  // The start position opens the PU; later ones win only with a lower cost
  logic replace;

  assign replace = cost_valid && ((cost_id == ID_START) || (cost < best_cost));

  always_ff @(posedge clock) begin
    if (reset) begin
      step_done <= 1'b0;
    end else begin
      step_done <= cost_valid && cost_step_last;
    end
  end

  always_ff @(posedge clock) begin
    if (replace) begin
      best_cost   <= cost;
      best_id     <= cost_id;
      best_offset <= cost_offset;
      best_satd   <= cost_satd;
      best_bins   <= cost_bins;
    end
  end

endmodule
