// ============================================================================
// fme_refine_satd.sv   4x4 Hadamard SATD and candidate accumulation
// ============================================================================

module fme_refine_satd
  import fme_pkg::*;
(
  input  logic                                         clock,
  input  logic                                         reset,
  input  logic                                         test_enable,
  input  logic                                         predicted_valid,
  input  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]  predicted,
  input  row_tag_t                                     predicted_tag,
  input  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]  current,
  output logic                                         satd_valid,
  output logic [CANDIDATE_ID_BITS-1:0]                 satd_id,
  output logic [CANDIDATES-1:0]                        satd_select,
  output logic                                         satd_step_last,
  output logic [SATD_BITS-1:0]                         satd
);

  // Sign of the Hadamard entry in row k, column r
  function automatic logic negative(input int k, input int r);
    case (k)
      1:       return (r == 2) || (r == 3);
      2:       return (r == 1) || (r == 2);
      3:       return (r == 1) || (r == 3);
      default: return 1'b0;
    endcase
  endfunction

  // ==========================================================================
  // Difference and row transform
  // ==========================================================================

  logic                                               row_clock;
  logic                                               row_enable;
  logic                                               row_valid;
  row_tag_t                                           row_tag;
  logic [PIXELS_PER_CYCLE-1:0][ROW_BITS-1:0]          row_transform;
  logic [PIXELS_PER_CYCLE-1:0][ROW_BITS-1:0]          row_next;

  assign row_enable = predicted_valid && predicted_tag.output_row;

  // Butterflies, rows (1,1,1,1), (1,1,-1,-1), (1,-1,-1,1), (1,-1,1,-1)
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      logic signed [ROW_BITS-1:0] difference [4];
      logic signed [ROW_BITS-1:0] sum_01;
      logic signed [ROW_BITS-1:0] sum_23;
      logic signed [ROW_BITS-1:0] difference_01;
      logic signed [ROW_BITS-1:0] difference_23;
      for (int column = 0; column < 4; column++) begin
        difference[column] = ROW_BITS'($signed({1'b0, current[4*block + column]}) - $signed({1'b0, predicted[4*block + column]}));
      end
      sum_01        = difference[0] + difference[1];
      sum_23        = difference[2] + difference[3];
      difference_01 = difference[0] - difference[1];
      difference_23 = difference[2] - difference[3];
      row_next[4*block]     = sum_01 + sum_23;
      row_next[4*block + 1] = sum_01 - sum_23;
      row_next[4*block + 2] = difference_01 - difference_23;
      row_next[4*block + 3] = difference_01 + difference_23;
    end
  end

  fme_clock_gate u_row_gate (
    .clock       (clock),
    .enable      (row_enable),
    .test_enable (test_enable),
    .gated_clock (row_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= row_enable;
    end
  end

  always_ff @(posedge row_clock) begin
    row_transform <= row_next;
    row_tag       <= predicted_tag;
  end

  // ==========================================================================
  // Column transform, one row at a time
  // ==========================================================================

  logic                                                 column_clock;
  logic                                                 column_valid;
  row_tag_t                                             column_tag;
  logic [3:0][PIXELS_PER_CYCLE-1:0][COLUMN_BITS-1:0]    column_sum;
  logic [3:0][PIXELS_PER_CYCLE-1:0][COLUMN_BITS-1:0]    column_next;

  for (genvar k = 0; k < 4; k++) begin : g_column
    for (genvar lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin : g_lane
      logic signed [COLUMN_BITS-1:0] base;
      logic signed [COLUMN_BITS-1:0] term;
      logic                          subtract;
      assign base     = (row_tag.block_row == 2'd0) ? '0 : column_sum[k][lane];
      assign term     = COLUMN_BITS'($signed(row_transform[lane]));
      assign subtract = negative(k, int'(row_tag.block_row));
      assign column_next[k][lane] = subtract ? base - term : base + term;
    end
  end

  fme_clock_gate u_column_gate (
    .clock       (clock),
    .enable      (row_valid),
    .test_enable (test_enable),
    .gated_clock (column_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      column_valid <= 1'b0;
    end else begin
      column_valid <= row_valid;
    end
  end

  always_ff @(posedge column_clock) begin
    column_sum <= column_next;
    column_tag <= row_tag;
  end

  // ==========================================================================
  // Sum of magnitudes over the block row
  // ==========================================================================

  // |x| is taken as x ^ sign plus the sign, and the per-block rounding
  // (s + 1) >> 1 as one shift of the candidate total after adding the parity
  // of every block sum, so the blocks stay in carry-save form until the
  // candidate accumulator.
  localparam int TERMS = 33;
  localparam int WIDTH = BLOCK_TOTAL_BITS;

  logic                                  quad_enable;
  logic                                  total_clock;
  logic                                  total_valid;
  row_tag_t                              total_tag;
  logic [BLOCKS-1:0][WIDTH-1:0]          tree_sum;
  logic [BLOCKS-1:0][WIDTH-1:0]          tree_carry;
  logic [BLOCKS-1:0][WIDTH-1:0]          total_sum;
  logic [BLOCKS-1:0][WIDTH-1:0]          total_carry;

  assign quad_enable = column_valid && (column_tag.block_row == 2'd3);

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    logic [15:0]                 parity;
    logic [TERMS-1:0][WIDTH-1:0] terms;

    for (genvar k = 0; k < 4; k++) begin : g_row
      for (genvar column = 0; column < 4; column++) begin : g_column
        localparam int INDEX = 4 * k + column;
        logic [COLUMN_BITS-1:0] value;
        assign value             = column_sum[k][4*block + column];
        assign parity[INDEX]     = value[0];
        assign terms[INDEX]      = WIDTH'(value[COLUMN_BITS-2:0] ^ {(COLUMN_BITS-1){value[COLUMN_BITS-1]}});
        assign terms[16 + INDEX] = WIDTH'(value[COLUMN_BITS-1]);
      end
    end

    assign terms[32] = WIDTH'(^parity);

    fme_refine_compressor #(
      .TERMS (TERMS),
      .WIDTH (WIDTH)
    ) u_tree (
      .terms (terms),
      .sum   (tree_sum[block]),
      .carry (tree_carry[block])
    );
  end

  fme_clock_gate u_total_gate (
    .clock       (clock),
    .enable      (quad_enable),
    .test_enable (test_enable),
    .gated_clock (total_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= quad_enable;
    end
  end

  always_ff @(posedge total_clock) begin
    total_sum   <= tree_sum;
    total_carry <= tree_carry;
    total_tag   <= column_tag;
  end

  // ==========================================================================
  // Candidate total
  // ==========================================================================

  logic [SATD_BITS:0]                       accumulated;
  logic [2*BLOCKS:0][SATD_BITS:0]           accumulate_terms;
  logic [SATD_BITS:0]                       accumulate_sum;
  logic [SATD_BITS:0]                       accumulate_carry;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_accumulate
    assign accumulate_terms[2*block]     = (SATD_BITS+1)'(total_sum[block]);
    assign accumulate_terms[2*block + 1] = (SATD_BITS+1)'(total_carry[block]);
  end

  assign accumulate_terms[2*BLOCKS] = total_tag.satd_clear ? '0 : accumulated;

  fme_refine_compressor #(
    .TERMS (2 * BLOCKS + 1),
    .WIDTH (SATD_BITS + 1)
  ) u_accumulate (
    .terms (accumulate_terms),
    .sum   (accumulate_sum),
    .carry (accumulate_carry)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      satd_valid <= 1'b0;
    end else begin
      satd_valid <= total_valid && total_tag.candidate_last;
    end
  end

  always_ff @(posedge clock) begin
    if (total_valid) begin
      accumulated    <= accumulate_sum + accumulate_carry;
      satd_id        <= total_tag.id;
      satd_select    <= CANDIDATES'(1) << total_tag.id;
      satd_step_last <= total_tag.step_last;
    end
  end

  assign satd = accumulated[SATD_BITS:1];

endmodule
