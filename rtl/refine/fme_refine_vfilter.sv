// ============================================================================
// fme_refine_vfilter.sv   Vertical 8-tap luma filter, transposed, two stages
// ============================================================================

module fme_refine_vfilter
  import fme_pkg::*;
(
  input  logic                                               clock,
  input  logic                                               reset,
  input  logic                                               test_enable,
  input  logic                                               filtered_valid,
  input  logic [PIXELS_PER_CYCLE-1:0][INTERMEDIATE_BITS-1:0] filtered,
  input  logic [1:0]                                         filtered_vphase,
  input  row_tag_t                                           filtered_tag,
  output logic                                               predicted_valid,
  output logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]        predicted,
  output row_tag_t                                           predicted_tag
);

  localparam int PARTIALS = TAPS - 1;

  // With 8-bit pixels a filtered row lies in -6120 to 22440. The largest sums
  // of tap magnitudes in one phase, for partial sums 6 down to 0, are 1, 5,
  // 16, 73, 96, 107 and 111.
  function automatic int partial_bits(input int index);
    case (index)
      6:       return 16;
      5:       return 18;
      4:       return 20;
      3:       return 22;
      default: return 23;
    endcase
  endfunction

  // One tap weight from the one-hot phase, zero in phase 0
  function automatic logic signed [VERTICAL_BITS-1:0] pick(
    input logic [3:1]                      select,
    input logic signed [VERTICAL_BITS-1:0] phase_1,
    input logic signed [VERTICAL_BITS-1:0] phase_2,
    input logic signed [VERTICAL_BITS-1:0] phase_3
  );
    return ({VERTICAL_BITS{select[1]}} & phase_1)
         | ({VERTICAL_BITS{select[2]}} & phase_2)
         | ({VERTICAL_BITS{select[3]}} & phase_3);
  endfunction

  // ==========================================================================
  // Multiples of the row
  // ==========================================================================

  localparam int MULTIPLES = 5;
  localparam int COPIES    = 4;

  // Widths of 1, 5, 11, 17 and 58 times a filtered row
  function automatic int multiple_bits(input int index);
    case (index)
      0:       return 16;
      1:       return 18;
      2:       return 19;
      3:       return 20;
      default: return 22;
    endcase
  endfunction

  logic                                                          multiple_clock;
  logic                                                          multiple_valid;
  row_tag_t                                                      multiple_tag;
  logic [PIXELS_PER_CYCLE-1:0][MULTIPLES-1:0][VERTICAL_BITS-1:0] multiple;
  logic [PIXELS_PER_CYCLE-1:0][MULTIPLES-1:0][VERTICAL_BITS-1:0] multiple_next;
  logic [3:1]                                                    select_next;
  logic [PIXELS_PER_CYCLE-1:0][COPIES-1:0][3:1]                  multiple_select;

  // 1, 5, 11, 17 and 58 times the row, the others are shifts of these
  for (genvar lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin : g_multiple
    logic signed [VERTICAL_BITS-1:0] times_1;
    logic signed [VERTICAL_BITS-1:0] times_5;
    logic signed [VERTICAL_BITS-1:0] times_17;
    logic signed [VERTICAL_BITS-1:0] value [MULTIPLES];

    assign times_1  = VERTICAL_BITS'($signed(filtered[lane]));
    assign times_5  = (times_1 <<< 2) + times_1;
    assign times_17 = (times_1 <<< 4) + times_1;

    assign value[0] = times_1;
    assign value[1] = times_5;
    assign value[2] = (times_5 <<< 1) + times_1;
    assign value[3] = times_17;
    assign value[4] = (times_1 <<< 6) - (times_1 <<< 2) - (times_1 <<< 1);

    for (genvar index = 0; index < MULTIPLES; index++) begin : g_width
      localparam int BITS = multiple_bits(index);
      assign multiple_next[lane][index] = VERTICAL_BITS'($signed(value[index][BITS-1:0]));
    end
  end

  // Phases 1 to 3, one-hot
  assign select_next = {filtered_vphase == 2'd3, filtered_vphase == 2'd2, filtered_vphase == 2'd1};

  fme_clock_gate u_multiple_gate (
    .clock       (clock),
    .enable      (filtered_valid),
    .test_enable (test_enable),
    .gated_clock (multiple_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      multiple_valid <= 1'b0;
    end else begin
      multiple_valid <= filtered_valid;
    end
  end

  always_ff @(posedge multiple_clock) begin
    multiple     <= multiple_next;
    multiple_tag <= filtered_tag;
  end

  // The phase drives every weight of every lane, so each lane gets its own
  // copies, one per pair of taps. Keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge multiple_clock) begin
    for (int lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        multiple_select[lane][copy] <= select_next;
      end
    end
  end

  // ==========================================================================
  // Partial sums and output
  // ==========================================================================

  // Each incoming row is weighted once by all taps and added into the
  // partial sums of the seven rows that follow, so the output row y takes
  // rows y-7 to y. The rows of a strip share one phase, and the first seven
  // rows of a strip with a vertical fraction give no output, so no partial
  // sum mixes two candidates. Without a fraction the partial sum is ignored.
  logic                                                          filter_clock;
  logic [PIXELS_PER_CYCLE-1:0][PARTIALS-1:0][VERTICAL_BITS-1:0]  partial;
  logic [PIXELS_PER_CYCLE-1:0][PARTIALS-1:0][VERTICAL_BITS-1:0]  partial_next;
  logic [PIXELS_PER_CYCLE-1:0][PIXEL_BITS-1:0]                   predicted_next;

  for (genvar lane = 0; lane < PIXELS_PER_CYCLE; lane++) begin : g_lane
    logic signed [VERTICAL_BITS-1:0] times_1;
    logic signed [VERTICAL_BITS-1:0] times_4;
    logic signed [VERTICAL_BITS-1:0] times_5;
    logic signed [VERTICAL_BITS-1:0] times_10;
    logic signed [VERTICAL_BITS-1:0] times_11;
    logic signed [VERTICAL_BITS-1:0] times_17;
    logic signed [VERTICAL_BITS-1:0] times_40;
    logic signed [VERTICAL_BITS-1:0] times_58;
    logic signed [VERTICAL_BITS-1:0] weight [TAPS-1];
    logic signed [VERTICAL_BITS-1:0] total;
    logic signed [VERTICAL_BITS-1:0] shifted;

    assign times_1  = multiple[lane][0];
    assign times_4  = times_1 <<< 2;
    assign times_5  = multiple[lane][1];
    assign times_10 = times_5 <<< 1;
    assign times_11 = multiple[lane][2];
    assign times_17 = multiple[lane][3];
    assign times_40 = times_5 <<< 3;
    assign times_58 = multiple[lane][4];

    // Weights of taps 0 to 6, negative for taps 0, 2 and 5 in every phase
    assign weight[0] = pick(multiple_select[lane][0], times_1,  times_1,  '0);
    assign weight[1] = pick(multiple_select[lane][0], times_4,  times_4,  times_1);
    assign weight[2] = pick(multiple_select[lane][1], times_10, times_11, times_5);
    assign weight[3] = pick(multiple_select[lane][1], times_58, times_40, times_17);
    assign weight[4] = pick(multiple_select[lane][2], times_17, times_40, times_58);
    assign weight[5] = pick(multiple_select[lane][2], times_5,  times_11, times_10);
    assign weight[6] = pick(multiple_select[lane][3], times_1,  times_4,  times_4);

    // Partial sum k waits for k more rows. Each is kept to the width that
    // its taps can reach, then sign-extended.
    logic signed [VERTICAL_BITS-1:0] sum [PARTIALS];

    assign sum[6] = -weight[0];
    assign sum[5] = $signed(partial[lane][6]) + weight[1];
    assign sum[4] = $signed(partial[lane][5]) - weight[2];
    assign sum[3] = $signed(partial[lane][4]) + weight[3];
    assign sum[2] = $signed(partial[lane][3]) + weight[4];
    assign sum[1] = $signed(partial[lane][2]) - weight[5];
    assign sum[0] = $signed(partial[lane][1]) + weight[6];

    for (genvar index = 0; index < PARTIALS; index++) begin : g_partial
      localparam int BITS = partial_bits(index);
      assign partial_next[lane][index] = VERTICAL_BITS'($signed(sum[index][BITS-1:0]));
    end

    // Tap 7 weighs 64 without a fraction, 0 for phase 1 and -1 otherwise.
    // Both HEVC rounding shifts together: ((s >> 6) + 32) >> 6 = (s + 2048) >> 12.
    logic [3:1]                      select_last;
    logic signed [VERTICAL_BITS-1:0] base;
    logic signed [VERTICAL_BITS-1:0] tail;

    assign select_last = multiple_select[lane][3];
    assign base        = (select_last == 3'b000) ? (times_1 <<< 6) : $signed(partial[lane][0]);
    assign tail        = (select_last[2] || select_last[3]) ? times_1 : '0;

    always_comb begin
      total   = base - tail + VERTICAL_BITS'(2048);
      shifted = total >>> 12;
      if (shifted < 0) begin
        predicted_next[lane] = 8'd0;
      end else if (shifted > 255) begin
        predicted_next[lane] = 8'd255;
      end else begin
        predicted_next[lane] = shifted[7:0];
      end
    end
  end

  fme_clock_gate u_filter_gate (
    .clock       (clock),
    .enable      (multiple_valid),
    .test_enable (test_enable),
    .gated_clock (filter_clock)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      predicted_valid <= 1'b0;
    end else begin
      predicted_valid <= multiple_valid;
    end
  end

  always_ff @(posedge filter_clock) begin
    partial       <= partial_next;
    predicted     <= predicted_next;
    predicted_tag <= multiple_tag;
  end

endmodule
