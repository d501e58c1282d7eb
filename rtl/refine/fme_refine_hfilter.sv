// ============================================================================
// fme_refine_hfilter.sv   Horizontal 8-tap luma filter, two stages
// ============================================================================

module fme_refine_hfilter
  import fme_pkg::*;
(
  input  logic                                               clock,
  input  logic                                               reset,
  input  logic                                               test_enable,
  input  logic                                               segment_valid,
  input  logic [SEGMENT_PIXELS-1:0][PIXEL_BITS-1:0]          segment,
  input  logic [PIXELS_PER_CYCLE-1:0][PHASE_COPIES-1:0][3:1] segment_select,
  input  logic [1:0]                                         segment_vphase,
  input  row_tag_t                                           segment_tag,
  output logic                                               filtered_valid,
  output logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] filtered,
  output logic [1:0]                                         filtered_vphase,
  output row_tag_t                                           filtered_tag
);

  // ==========================================================================
  // Taps in carry-save form
  // ==========================================================================

  logic                                               tree_clock;
  logic                                               tree_valid;
  logic [1:0]                                         tree_vphase;
  row_tag_t                                           tree_tag;
  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] tree_sum;
  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] tree_carry;
  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] tree_sum_next;
  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] tree_carry_next;

  for (genvar lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin : g_lane
    fme_refine_fir #(
      .INPUT_BITS (PIXEL_BITS),
      .WIDTH      (INTERMEDIATE_BITS),
      .COPIES     (PHASE_COPIES)
    ) u_fir (
      .taps   (segment[lane +: TAPS]),
      .select (segment_select[lane]),
      .sum    (tree_sum_next[lane]),
      .carry  (tree_carry_next[lane])
    );
  end

  fme_clock_gate u_tree_gate (
    .clock       (clock),
    .enable      (segment_valid),
    .test_enable (test_enable),
    .gated_clock (tree_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= segment_valid;
    end
  end

  always_ff @(posedge tree_clock) begin
    tree_sum    <= tree_sum_next;
    tree_carry  <= tree_carry_next;
    tree_vphase <= segment_vphase;
    tree_tag    <= segment_tag;
  end

  // ==========================================================================
  // Final sum
  // ==========================================================================

  logic                                               filtered_clock;
  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] filtered_next;

  always_comb begin
    for (int lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin
      filtered_next[lane] = tree_sum[lane] + tree_carry[lane];
    end
  end

  fme_clock_gate u_filtered_gate (
    .clock       (clock),
    .enable      (tree_valid),
    .test_enable (test_enable),
    .gated_clock (filtered_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      filtered_valid <= 1'b0;
    end else begin
      filtered_valid <= tree_valid;
    end
  end

  always_ff @(posedge filtered_clock) begin
    filtered        <= filtered_next;
    filtered_vphase <= tree_vphase;
    filtered_tag    <= tree_tag;
  end

endmodule
