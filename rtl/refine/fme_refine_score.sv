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
  input  logic                         satd_step_last,
  input  logic [SATD_BITS-1:0]         satd,
  output logic                         step_done,
  output logic [CANDIDATE_ID_BITS-1:0] best_id,
  output logic [SATD_BITS-1:0]         best_satd,
  output logic [BINS_BITS-1:0]         best_bins
);

  localparam int TABLE_ENTRIES = 9;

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
        rate_table[entry] <= RATE_BITS'(lambda) * RATE_BITS'(position_bins);
        bins_table[entry] <= position_bins;
      end
    end
  end

  // ==========================================================================
  // Cost
  // ==========================================================================

  logic [BINS_BITS-1:0]         merge_bins;
  logic [RATE_BITS-1:0]         merge_rate;
  logic [RATE_BITS-1:0]         rate;
  logic [BINS_BITS-1:0]         candidate_bins;
  logic                         cost_valid;
  logic                         cost_step_last;
  logic [CANDIDATE_ID_BITS-1:0] cost_id;
  logic [COST_BITS-1:0]         cost;
  logic [SATD_BITS-1:0]         cost_satd;
  logic [BINS_BITS-1:0]         cost_bins;
  logic [COST_BITS-1:0]         best_cost;

  // Merge flag plus truncated unary index, 2 to 5 position_bins
  always_comb begin
    case (satd_id)
      4'd9:    merge_bins = 6'd2;
      4'd10:   merge_bins = 6'd3;
      4'd11:   merge_bins = 6'd4;
      default: merge_bins = 6'd5;
    endcase
  end

  // Lambda times 2 to 5 by shift and add
  always_comb begin
    case (satd_id)
      4'd9:    merge_rate = RATE_BITS'(lambda) << 1;
      4'd10:   merge_rate = (RATE_BITS'(lambda) << 1) + RATE_BITS'(lambda);
      4'd11:   merge_rate = RATE_BITS'(lambda) << 2;
      default: merge_rate = (RATE_BITS'(lambda) << 2) + RATE_BITS'(lambda);
    endcase
  end

  always_comb begin
    rate           = merge_rate;
    candidate_bins = merge_bins;
    for (int entry = 0; entry < TABLE_ENTRIES; entry++) begin
      if (satd_id == 4'(entry)) begin
        rate           = rate_table[entry];
        candidate_bins = bins_table[entry];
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
      best_cost <= cost;
      best_id   <= cost_id;
      best_satd <= cost_satd;
      best_bins <= cost_bins;
    end
  end

endmodule
