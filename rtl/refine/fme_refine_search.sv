// ============================================================================
// fme_refine_search.sv   Search control and row issue of one job
// ============================================================================

module fme_refine_search
  import fme_pkg::*;
(
  input  logic                                         clock,
  input  logic                                         reset,

  // Job
  input  logic [1:0]                                   job_pending,
  output logic                                         job_take,
  output logic                                         job_take_slot,
  output logic                                         job_slot,
  input  logic                                         job_cu_large,
  input  logic                                         job_pu0_small,
  input  logic [2:0]                                   job_merges,
  input  logic [VECTOR_BITS-1:0]                       job_start_0,
  input  logic [VECTOR_BITS-1:0]                       job_start_1,
  input  logic [VECTOR_BITS-1:0]                       job_predictor,
  input  logic [MERGE_CANDIDATES-1:0][VECTOR_BITS-1:0] job_merge,

  // Row issue
  output logic                                         issue_valid,
  output logic [WINDOW_GROUP_BITS-1:0]                 issue_group,
  output logic                                         issue_offset,
  output logic [1:0]                                   issue_hphase,
  output logic [1:0]                                   issue_vphase,
  output logic                                         issue_current,
  output logic [CURRENT_GROUP_BITS-1:0]                issue_current_group,
  output row_tag_t                                     issue_tag,

  // Scoring
  output logic [DELTA_BITS-1:0]                        delta_x,
  output logic [DELTA_BITS-1:0]                        delta_y,
  output logic [OFFSET_BITS-1:0]                       half_x,
  output logic [OFFSET_BITS-1:0]                       half_y,
  output logic                                         rate_start,
  output logic                                         rate_quarter,
  input  logic [CANDIDATES-1:0]                        satd_select,
  output logic [5:0]                                   satd_offset,
  input  logic                                         step_done,
  input  logic [CANDIDATE_ID_BITS-1:0]                 best_id,
  input  logic [5:0]                                   best_offset,
  input  logic [SATD_BITS-1:0]                         best_satd,
  input  logic [BINS_BITS-1:0]                         best_bins,

  // Result
  output logic                                         result_valid,
  output logic [RESULT_BITS-1:0]                       result_data,
  output logic                                         running
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_LOAD,
    STATE_ISSUE,
    STATE_WAIT
  } state_t;

  state_t     state;
  logic       pu;
  logic       step;

  // ==========================================================================
  // Geometry of the running PU
  // ==========================================================================

  logic                           pu_small;
  logic [4:0]                     pu_height;
  logic [1:0]                     last_strip_index;
  logic [2:0]                     window_stride;
  logic [WINDOW_GROUP_BITS-1:0]   window_base;
  logic [2:0]                     current_stride;
  logic [CURRENT_GROUP_BITS-1:0]  current_base;
  logic [VECTOR_BITS-1:0]         start;
  logic [VECTOR_BITS-1:0]         final_0;

  assign pu_small         = (pu == 1'b0) ? job_pu0_small : !job_pu0_small;
  assign pu_height        = job_cu_large ? (pu_small ? 5'd8 : 5'd24) : (pu_small ? 5'd4 : 5'd12);
  assign last_strip_index = job_cu_large ? 2'(32 / PIXELS_PER_CYCLE - 1) : 2'(16 / PIXELS_PER_CYCLE - 1);
  assign window_stride    = job_cu_large ? 3'd5 : 3'd3;
  assign current_stride   = job_cu_large ? 3'd4 : 3'd2;
  assign start            = pu ? job_start_1 : job_start_0;

  // PU1's window follows PU0's, and its rows follow PU0's in the current block
  always_comb begin
    window_base  = '0;
    current_base = '0;
    if (pu) begin
      case ({job_cu_large, job_pu0_small})
        2'b11:   window_base = 8'd80;
        2'b10:   window_base = 8'd160;
        2'b01:   window_base = 8'd36;
        default: window_base = 8'd60;
      endcase
      case ({job_cu_large, job_pu0_small})
        2'b11:   current_base = 7'd32;
        2'b10:   current_base = 7'd96;
        2'b01:   current_base = 7'd8;
        default: current_base = 7'd24;
      endcase
    end
  end

  // ==========================================================================
  // Merge candidates
  // ==========================================================================

  // One candidate per cycle at the start of a PU: the vector is selected,
  // then its offset from the start vector, the window check and the
  // comparison with PU0's final vector are registered.
  logic                                         setup_active;
  logic [2:0]                                   setup_index;
  logic                                         check_active;
  logic [2:0]                                   check_index;
  logic [VECTOR_BITS-1:0]                       check_vector;
  logic [VECTOR_BITS-1:0]                       check_start;
  logic [MERGE_CANDIDATES-1:0][OFFSET_BITS-1:0] merge_x;
  logic [MERGE_CANDIDATES-1:0][OFFSET_BITS-1:0] merge_y;
  logic [MERGE_CANDIDATES-1:0]                  merge_inside;
  logic [MERGE_CANDIDATES-1:0]                  merge_final;
  logic [MERGE_CANDIDATES-1:0]                  merge_mask;
  logic [DELTA_BITS-1:0]                        check_x;
  logic [DELTA_BITS-1:0]                        check_y;
  logic                                         check_inside;

  always_ff @(posedge clock) begin
    if (reset) begin
      setup_active <= 1'b0;
      setup_index  <= '0;
      check_active <= 1'b0;
    end else begin
      check_active <= setup_active;
      if (state == STATE_START) begin
        setup_active <= 1'b1;
        setup_index  <= '0;
      end else if (setup_active) begin
        setup_active <= (setup_index != 3'd4);
        setup_index  <= setup_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (setup_active) begin
      check_index  <= setup_index;
      check_vector <= job_merge[setup_index];
      check_start  <= start;
    end
  end

  assign check_x      = {check_vector[13], check_vector[13:0]} - {check_start[13], check_start[13:0]};
  assign check_y      = {check_vector[27], check_vector[27:14]} - {check_start[27], check_start[27:14]};
  assign check_inside = ((check_x[DELTA_BITS-1:2] == '0) || (check_x[DELTA_BITS-1:2] == '1))
                     && ((check_y[DELTA_BITS-1:2] == '0) || (check_y[DELTA_BITS-1:2] == '1));

  always_ff @(posedge clock) begin
    if (check_active) begin
      merge_x[check_index]      <= check_x[2:0];
      merge_y[check_index]      <= check_y[2:0];
      merge_inside[check_index] <= check_inside;
      merge_final[check_index]  <= pu && (check_vector == final_0);
    end
  end

  // A merge candidate is searched when it lies in the window and is no
  // position already evaluated for this PU, nor PU0's final vector for PU1.
  always_ff @(posedge clock) begin
    for (int index = 0; index < MERGE_CANDIDATES; index++) begin
      logic       evaluated;
      logic [2:0] from_half_x;
      logic [2:0] from_half_y;
      from_half_x = merge_x[index] - half_x;
      from_half_y = merge_y[index] - half_y;
      evaluated = 1'b0;
      // start and half-pel diamond
      if (merge_x[index] == 3'd0 && (merge_y[index] == 3'd0 || merge_y[index] == 3'b110 || merge_y[index] == 3'b010)) begin
        evaluated = 1'b1;
      end
      if (merge_y[index] == 3'd0 && (merge_x[index] == 3'b110 || merge_x[index] == 3'b010)) begin
        evaluated = 1'b1;
      end
      // quarter-pel diamond
      if (from_half_x == 3'd0 && (from_half_y == 3'b001 || from_half_y == 3'b111)) begin
        evaluated = 1'b1;
      end
      if (from_half_y == 3'd0 && (from_half_x == 3'b001 || from_half_x == 3'b111)) begin
        evaluated = 1'b1;
      end
      // an earlier merge candidate at the same position
      for (int earlier = 0; earlier < MERGE_CANDIDATES; earlier++) begin
        if (earlier < index && merge_inside[earlier] && merge_x[earlier] == merge_x[index] && merge_y[earlier] == merge_y[index]) begin
          evaluated = 1'b1;
        end
      end
      merge_mask[index] <= (index < job_merges) && merge_inside[index] && !merge_final[index] && !evaluated;
    end
  end

  // ==========================================================================
  // Candidate sequence
  // ==========================================================================

  logic [CANDIDATE_ID_BITS-1:0] candidate_id;
  logic [OFFSET_BITS-1:0]       candidate_x;
  logic [OFFSET_BITS-1:0]       candidate_y;
  logic                         candidate_vertical;
  logic [5:0]                   candidate_rows;
  logic [4:0]                   later_mask;
  logic                         has_next;
  logic [CANDIDATE_ID_BITS-1:0] next_id;

  // Merge candidates after the current one
  always_comb begin
    case (candidate_id)
      4'd9:    later_mask = merge_mask & 5'b11110;
      4'd10:   later_mask = merge_mask & 5'b11100;
      4'd11:   later_mask = merge_mask & 5'b11000;
      4'd12:   later_mask = merge_mask & 5'b10000;
      4'd13:   later_mask = 5'b00000;
      default: later_mask = merge_mask;
    endcase
  end

  always_comb begin
    has_next = 1'b0;
    next_id  = candidate_id + 4'd1;
    if (step == 1'b0) begin
      has_next = (candidate_id != 4'd4);
    end else if (candidate_id < 4'd8) begin
      has_next = 1'b1;
    end else begin
      for (int index = MERGE_CANDIDATES - 1; index >= 0; index--) begin
        if (later_mask[index]) begin
          has_next = 1'b1;
          next_id  = ID_MERGE + 4'(index);
        end
      end
    end
  end

  function automatic logic [5:0] candidate_offset(
    input logic [CANDIDATE_ID_BITS-1:0] id,
    input logic [OFFSET_BITS-1:0]       centre_x,
    input logic [OFFSET_BITS-1:0]       centre_y
  );
    logic [5:0] offset;
    offset = fixed_offset(id, centre_x, centre_y);
    for (int index = 0; index < MERGE_CANDIDATES; index++) begin
      if (id == ID_MERGE + 4'(index)) begin
        offset = {merge_y[index], merge_x[index]};
      end
    end
    return offset;
  endfunction

  // ==========================================================================
  // Row issue
  // ==========================================================================

  logic [5:0]                     row;
  logic [1:0]                     strip;
  logic [4:0]                     output_index;
  logic [WINDOW_GROUP_BITS-1:0]   group_row;
  logic [WINDOW_GROUP_BITS-1:0]   group_strip;
  logic [CURRENT_GROUP_BITS-1:0]  current_row;
  logic [CURRENT_GROUP_BITS-1:0]  current_strip;
  logic                           output_row;
  logic                           last_row;
  logic                           last_strip;
  logic                           load;
  logic                           load_prepared;
  logic [OFFSET_BITS-1:0]         half_next_x;
  logic [OFFSET_BITS-1:0]         half_next_y;

  assign output_row = !candidate_vertical || (row >= 6'd7);
  assign last_row   = (row == candidate_rows - 6'd1);
  assign last_strip = (strip == last_strip_index);

  assign issue_valid         = (state == STATE_ISSUE);
  assign issue_group         = group_row;
  assign issue_offset        = !candidate_x[2];
  assign issue_hphase        = candidate_x[1:0];
  assign issue_vphase        = candidate_y[1:0];
  assign issue_current       = (state == STATE_ISSUE) && output_row;
  assign issue_current_group = current_row;

  assign issue_tag.output_row     = output_row;
  assign issue_tag.block_row      = output_index[1:0];
  assign issue_tag.satd_clear     = (strip == 2'd0) && (output_index[4:2] == 3'd0);
  assign issue_tag.candidate_last = last_row && last_strip;
  assign issue_tag.step_last      = last_row && last_strip && !has_next;
  assign issue_tag.id             = candidate_id;

  // H, the best position after the half-pel diamond
  assign {half_next_y, half_next_x} = best_offset;

  // --------------------------------------------------------------------------
  // Candidate preparation
  // --------------------------------------------------------------------------

  // The parameters of the following candidate are prepared two cycles ahead
  // from a registered identifier, to keep the candidate choice, the merge
  // offsets and the start group out of one cycle. A candidate lasts at least
  // four cycles, so they are ready at its last row.
  logic [CANDIDATE_ID_BITS-1:0]   prepare_id;
  logic [5:0]                     prepared_offset;
  logic                           prepared_vertical;
  logic [WINDOW_GROUP_BITS-1:0]   prepared_group;
  logic [5:0]                     prepared_rows;
  logic [CANDIDATE_ID_BITS-1:0]   ready_id;
  logic [5:0]                     ready_offset;
  logic                           ready_vertical;
  logic [WINDOW_GROUP_BITS-1:0]   ready_group;
  logic [5:0]                     ready_rows;
  logic [CANDIDATE_ID_BITS-1:0]   load_id;
  logic [5:0]                     load_offset;
  logic                           load_vertical;
  logic [WINDOW_GROUP_BITS-1:0]   load_group;
  logic [5:0]                     load_rows;

  assign prepared_offset   = candidate_offset(prepare_id, half_x, half_y);
  assign prepared_vertical = (prepared_offset[4:3] != 2'd0);
  assign prepared_rows     = prepared_vertical ? 6'(pu_height) + 6'd7 : 6'(pu_height);

  // First window row 1 + dy >> 2 with a vertical fraction, 4 + dy >> 2 without
  always_comb begin
    case ({prepared_vertical, prepared_offset[5]})
      2'b11:   prepared_group = window_base;
      2'b10:   prepared_group = window_base + 8'(window_stride);
      2'b01:   prepared_group = window_base + 8'(window_stride) * 8'd3;
      default: prepared_group = window_base + 8'(window_stride) * 8'd4;
    endcase
  end

  always_ff @(posedge clock) begin
    if (state == STATE_ISSUE) begin
      prepare_id <= next_id;
    end else if (state == STATE_WAIT) begin
      prepare_id <= (step == 1'b0) ? ID_QUARTER : ID_START;
    end else if (state == STATE_IDLE) begin
      prepare_id <= ID_START;
    end
  end

  always_ff @(posedge clock) begin
    ready_id       <= prepare_id;
    ready_offset   <= prepared_offset;
    ready_vertical <= prepared_vertical;
    ready_group    <= prepared_group;
    ready_rows     <= prepared_rows;
  end

  // A PU or a step starts from the prepared values, a candidate that follows
  // another from the registered ones
  assign load_prepared = (state == STATE_START) || (state == STATE_LOAD);
  assign load          = load_prepared || ((state == STATE_ISSUE) && last_row && last_strip && has_next);
  assign load_id       = load_prepared ? prepare_id : ready_id;
  assign load_offset   = load_prepared ? prepared_offset : ready_offset;
  assign load_vertical = load_prepared ? prepared_vertical : ready_vertical;
  assign load_group    = load_prepared ? prepared_group : ready_group;
  assign load_rows     = load_prepared ? prepared_rows : ready_rows;

  always_ff @(posedge clock) begin
    if (load) begin
      candidate_id       <= load_id;
      candidate_x        <= load_offset[2:0];
      candidate_y        <= load_offset[5:3];
      candidate_vertical <= load_vertical;
      candidate_rows     <= load_rows;
      row                <= '0;
      strip              <= '0;
      output_index       <= '0;
      group_row          <= load_group;
      group_strip        <= load_group;
      current_row        <= current_base;
      current_strip      <= current_base;
    end else if (state == STATE_ISSUE) begin
      if (last_row) begin
        row           <= '0;
        strip         <= strip + 2'd1;
        output_index  <= '0;
        group_row     <= group_strip + 8'(STRIP_GROUPS);
        group_strip   <= group_strip + 8'(STRIP_GROUPS);
        current_row   <= current_strip + 7'(STRIP_GROUPS);
        current_strip <= current_strip + 7'(STRIP_GROUPS);
      end else begin
        row       <= row + 6'd1;
        group_row <= group_row + 8'(window_stride);
        if (output_row) begin
          output_index <= output_index + 5'd1;
          current_row  <= current_row + 7'(current_stride);
        end
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                   final_0_merge;
  logic [2:0]             final_0_index;
  logic [BINS_BITS-1:0]   final_0_bins;
  logic [SATD_BITS-1:0]   final_0_satd;
  logic [VECTOR_BITS-1:0] best_vector;
  logic                   best_merge;
  logic [2:0]             best_index;
  logic [VECTOR_BITS-1:0] predictor;

  // The offset of every scored position travels with its SATD, so the best
  // vector needs no candidate lookup on the way to the result register.
  always_comb begin
    satd_offset = '0;
    for (int id = 0; id < CANDIDATES; id++) begin
      if (satd_select[id]) begin
        satd_offset = satd_offset | candidate_offset(CANDIDATE_ID_BITS'(id), half_x, half_y);
      end
    end
  end

  assign best_vector   = add_offset(start, best_offset);
  assign best_merge    = (best_id >= ID_MERGE);
  assign best_index    = best_merge ? 3'(best_id - ID_MERGE) : 3'd0;
  assign predictor     = pu ? final_0 : job_predictor;
  assign job_take      = (state == STATE_IDLE) && (job_pending != 2'b00);
  assign job_take_slot = !job_pending[0];

  always_ff @(posedge clock) begin
    if (reset) begin
      state        <= STATE_IDLE;
      job_slot     <= 1'b0;
      pu           <= 1'b0;
      step         <= 1'b0;
      running      <= 1'b0;
      rate_start   <= 1'b0;
      rate_quarter <= 1'b0;
    end else begin
      rate_start   <= 1'b0;
      rate_quarter <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (job_take) begin
            job_slot <= job_take_slot;
            pu       <= 1'b0;
            step     <= 1'b0;
            running  <= 1'b1;
            state    <= STATE_START;
          end
        end
        STATE_START: begin
          rate_start <= 1'b1;
          state      <= STATE_ISSUE;
        end
        STATE_LOAD: begin
          state <= STATE_ISSUE;
        end
        STATE_ISSUE: begin
          if (last_row && last_strip && !has_next) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          if (step_done) begin
            if (step == 1'b0) begin
              step         <= 1'b1;
              rate_start   <= 1'b1;
              rate_quarter <= 1'b1;
              state        <= STATE_LOAD;
            end else if (pu == 1'b0) begin
              pu    <= 1'b1;
              step  <= 1'b0;
              state <= STATE_START;
            end else begin
              running <= 1'b0;
              state   <= STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Start minus predictor and H
  always_ff @(posedge clock) begin
    if (state == STATE_START) begin
      delta_x <= {start[13], start[13:0]} - {predictor[13], predictor[13:0]};
      delta_y <= {start[27], start[27:14]} - {predictor[27], predictor[27:14]};
      half_x  <= '0;
      half_y  <= '0;
    end else if (state == STATE_WAIT && step_done && step == 1'b0) begin
      half_x <= half_next_x;
      half_y <= half_next_y;
    end
  end

  // PU0 outcome
  always_ff @(posedge clock) begin
    if (state == STATE_WAIT && step_done && step == 1'b1 && pu == 1'b0) begin
      final_0       <= best_vector;
      final_0_merge <= best_merge;
      final_0_index <= best_index;
      final_0_bins  <= best_bins;
      final_0_satd  <= best_satd;
    end
  end

  // Result, registered at the partition output
  assign result_valid = (state == STATE_WAIT) && step_done && (step == 1'b1) && (pu == 1'b1);
  assign result_data  = {best_index, best_merge, final_0_index, final_0_merge,
                         best_bins, final_0_bins, final_0_satd + best_satd,
                         best_vector, final_0};

endmodule
