// ============================================================================
// fme_pkg.sv   Sizing and constants of the refinement partition
// ============================================================================

package fme_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------

  // Output pixels per cycle, 8 or 16
  localparam int PIXELS_PER_CYCLE   = 16;

  // --------------------------------------------------------------------------
  // Formats
  // --------------------------------------------------------------------------

  localparam int PIXEL_BITS         = 8;
  localparam int GROUP_PIXELS       = 8;
  localparam int GROUP_BITS         = 64;
  localparam int BEAT_BITS          = 128;
  localparam int COMPONENT_BITS     = 14;
  localparam int VECTOR_BITS        = 28;
  localparam int OFFSET_BITS        = 3;
  localparam int DELTA_BITS         = 15;
  localparam int JOB_BITS           = 64;
  localparam int RESULT_BITS        = 96;
  localparam int SCAN_CHAINS        = 4;

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  localparam int ADDRESS_BITS       = 7;
  localparam int WINDOW_BANKS       = 4;
  localparam int CURRENT_BANKS      = 2;
  localparam int WINDOW_GROUP_BITS  = 8;
  localparam int CURRENT_GROUP_BITS = 7;

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  localparam int TAPS               = 8;
  localparam int SEGMENT_PIXELS     = PIXELS_PER_CYCLE + TAPS - 1;
  localparam int SEGMENT_GROUPS     = (PIXELS_PER_CYCLE + GROUP_PIXELS) / GROUP_PIXELS;
  localparam int STRIP_GROUPS       = PIXELS_PER_CYCLE / GROUP_PIXELS;
  localparam int BLOCKS             = PIXELS_PER_CYCLE / 4;
  localparam int INTERMEDIATE_BITS  = 16;
  localparam int VERTICAL_BITS      = 24;
  localparam int ROW_BITS           = 11;
  localparam int COLUMN_BITS        = 13;
  localparam int BLOCK_TOTAL_BITS   = 17;
  localparam int SATD_BITS          = 20;

  // Copies of the horizontal phase select in each lane
  localparam int PHASE_COPIES       = 3;

  // --------------------------------------------------------------------------
  // Search
  // --------------------------------------------------------------------------

  localparam int LAMBDA_BITS        = 8;
  localparam int BINS_BITS          = 6;
  localparam int RATE_BITS          = 14;
  localparam int COST_BITS          = 21;
  localparam int MERGE_CANDIDATES   = 5;
  localparam int CANDIDATE_ID_BITS  = 4;
  localparam int CANDIDATES         = 14;

  // Candidates of a PU: 0 start, 1 to 4 half-pel, 5 to 8 quarter-pel, 9 to 13 merge
  localparam logic [3:0] ID_START           = 4'd0;
  localparam logic [3:0] ID_QUARTER         = 4'd5;
  localparam logic [3:0] ID_MERGE           = 4'd9;

  // --------------------------------------------------------------------------
  // Row tag, carried with every row through the datapath
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic                         output_row;
    logic [1:0]                   block_row;
    logic                         satd_clear;
    logic                         candidate_last;
    logic                         step_last;
    logic [CANDIDATE_ID_BITS-1:0] id;
  } row_tag_t;

  // --------------------------------------------------------------------------
  // Offsets from the start vector, {y, x}, quarter pels
  // --------------------------------------------------------------------------

  function automatic logic [5:0] fixed_offset(
    input logic [CANDIDATE_ID_BITS-1:0] id,
    input logic [OFFSET_BITS-1:0]       half_x,
    input logic [OFFSET_BITS-1:0]       half_y
  );
    logic [2:0] x;
    logic [2:0] y;
    x = 3'd0;
    y = 3'd0;
    case (id)
      4'd1:    y = 3'b110;
      4'd2:    x = 3'b110;
      4'd3:    x = 3'b010;
      4'd4:    y = 3'b010;
      4'd5: begin
        x = half_x;
        y = half_y - 3'd1;
      end
      4'd6: begin
        x = half_x - 3'd1;
        y = half_y;
      end
      4'd7: begin
        x = half_x + 3'd1;
        y = half_y;
      end
      4'd8: begin
        x = half_x;
        y = half_y + 3'd1;
      end
      default: begin
        x = 3'd0;
        y = 3'd0;
      end
    endcase
    return {y, x};
  endfunction

  // Bins of a vector difference component
  function automatic logic [BINS_BITS-1:0] component_bins(input logic [DELTA_BITS-1:0] value);
    logic [DELTA_BITS-1:0] magnitude;
    logic [BINS_BITS-1:0]  bin_count;
    magnitude = value[DELTA_BITS-1] ? (~value + 1'b1) : value;
    bin_count = 6'd1;
    for (int bit_index = 0; bit_index < DELTA_BITS; bit_index++) begin
      if (magnitude[bit_index]) begin
        bin_count = 6'd3 + 6'(2 * bit_index);
      end
    end
    return bin_count;
  endfunction

  // Vector plus offset, component by component
  function automatic logic [VECTOR_BITS-1:0] add_offset(
    input logic [VECTOR_BITS-1:0] vector,
    input logic [5:0]             offset
  );
    logic [COMPONENT_BITS-1:0] x;
    logic [COMPONENT_BITS-1:0] y;
    x = vector[13:0] + {{(COMPONENT_BITS-3){offset[2]}}, offset[2:0]};
    y = vector[27:14] + {{(COMPONENT_BITS-3){offset[5]}}, offset[5:3]};
    return {y, x};
  endfunction

endpackage
