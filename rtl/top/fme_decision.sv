// ============================================================================
// fme_decision.sv   Result queues, shape decision and result link
// ============================================================================

module fme_decision (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 test_enable,

  input  logic [3:0]           result_valid,
  input  logic [3:0][95:0]     result_data,

  input  logic [1:0]           ctx_valid,
  input  logic [1:0]           ctx_tag,
  input  logic [1:0][19:0]     ctx_mask,
  input  logic [1:0][7:0]      ctx_lambda,
  input  logic [1:0][3:0]      ctx_shape_enable,
  output logic                 ctx_release,
  output logic                 ctx_release_index,

  output logic [3:0]           decided_seq,
  output logic                 result_free,
  output logic                 cell_write,
  output logic [1:0]           cell_x,
  output logic [1:0]           cell_y,
  output logic [27:0]          cell_vector,
  output logic                 cell_available,

  output logic                 res_valid,
  input  logic                 res_ready,
  output logic [127:0]         res_data,
  output logic                 result_sent,
  output logic                 ctu_sent,
  output logic                 result_stall
);

  function automatic logic [1:0] quadrant_of(input logic [4:0] cu);
    if (cu < 5'd5)
      return 2'd0;
    else if (cu < 5'd10)
      return 2'd1;
    else if (cu < 5'd15)
      return 2'd2;
    else
      return 2'd3;
  endfunction

  function automatic logic [31:0] picture_vector(input logic [27:0] vector, input logic transposed);
    logic [13:0] x;
    logic [13:0] y;
    x = transposed ? vector[27:14] : vector[13:0];
    y = transposed ? vector[13:0] : vector[27:14];
    return {{2{y[13]}}, y, {2{x[13]}}, x};
  endfunction

  // ==========================================================================
  // Result queues
  // ==========================================================================

  // Each queue keeps its oldest result in a head register, so the cost sum
  // reads a flip-flop and not a multiplexer. The second entry only moves up.
  // The bins of both PUs are added on entry.
  logic [3:0][95:0] head;
  logic [3:0][6:0]  head_bins;
  logic [3:0]       head_full;
  logic [3:0]       tail_full;
  logic             heads_ready;
  logic             pop;
  logic [1:0]       decide_ctu;
  logic [7:0]       decide_lambda;

  assign heads_ready = (head_full == 4'hF);

  for (genvar index = 0; index < 4; index++) begin : g_queue
    logic       head_from_result;
    logic       head_from_tail;
    logic       tail_from_result;
    logic [6:0] entry_bins;
    logic       head_clock;
    logic       tail_clock;

    assign entry_bins       = 7'(result_data[index][81:76]) + 7'(result_data[index][87:82]);
    assign head_from_tail   = pop && tail_full[index];
    assign head_from_result = result_valid[index] && (!head_full[index] || (pop && !tail_full[index]));
    assign tail_from_result = result_valid[index] && !head_from_result;

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        head_full[index] <= 1'b0;
        tail_full[index] <= 1'b0;
      end
      else begin
        head_full[index] <= head_from_result || head_from_tail || (head_full[index] && !pop);
        tail_full[index] <= tail_from_result || (tail_full[index] && !pop);
      end
    end

    fme_clock_gate u_head_gate (
      .clock       (clock),
      .enable      (head_from_result || head_from_tail),
      .test_enable (test_enable),
      .gated_clock (head_clock)
    );

    fme_clock_gate u_tail_gate (
      .clock       (clock),
      .enable      (tail_from_result),
      .test_enable (test_enable),
      .gated_clock (tail_clock)
    );

    logic [95:0] head_q;
    logic [6:0]  head_bins_q;
    logic [95:0] tail_q;
    logic [6:0]  tail_bins_q;

    always_ff @(posedge head_clock) begin
      if (head_from_tail) begin
        head_q      <= tail_q;
        head_bins_q <= tail_bins_q;
      end
      else begin
        head_q      <= result_data[index];
        head_bins_q <= entry_bins;
      end
    end

    always_ff @(posedge tail_clock) begin
      tail_q      <= result_data[index];
      tail_bins_q <= entry_bins;
    end

    assign head[index]      = head_q;
    assign head_bins[index] = head_bins_q;
  end

  // ==========================================================================
  // CU tracking
  // ==========================================================================

  logic [4:0]  decide_cu;
  logic        decide_loaded;
  logic        decide_context;
  logic [19:0] decide_mask;
  logic [5:0]  decide_first;
  logic [5:0]  following;
  logic [5:0]  decide_following;

  assign decide_context = ctx_valid[decide_ctu[0]] && (ctx_tag[decide_ctu[0]] == decide_ctu[1]);
  assign decide_mask    = ctx_mask[decide_ctu[0]];

  always_comb begin
    decide_first = 6'd0;
    following    = 6'd0;
    for (int index = 19; index >= 0; index--) begin
      if (decide_mask[index]) begin
        decide_first = {1'b1, 5'(index)};
        if (5'(index) > decide_cu)
          following = {1'b1, 5'(index)};
      end
    end
  end

  always_ff @(posedge clock) begin
    decide_following <= following;
    decide_lambda    <= ctx_lambda[decide_ctu[0]];
  end

  // ==========================================================================
  // Cost, compare and output
  // ==========================================================================

  typedef enum logic [1:0] {
    DECIDE_IDLE,
    DECIDE_SUM,
    DECIDE_OUTPUT
  } decide_state_t;

  decide_state_t    decide_state;
  logic [3:0][20:0] shape_cost;
  logic [3:0]       shape_enabled;
  logic [1:0]       best_shape;
  logic             none_enabled;
  logic             res_valid_q;
  logic             res_last_q;
  logic [127:0]     res_data_q;
  logic             output_free;

  // A new result waits for an empty output register, so res_ready reaches
  // only the valid flip-flop
  assign output_free = !res_valid_q;
  assign pop         = (decide_state == DECIDE_OUTPUT) && output_free;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      decide_state  <= DECIDE_IDLE;
      decide_ctu    <= 2'd0;
      decide_cu     <= 5'd0;
      decide_loaded <= 1'b0;
      ctx_release   <= 1'b0;
    end
    else begin
      ctx_release <= 1'b0;

      if (!decide_loaded && decide_context && decide_first[5]) begin
        decide_cu     <= decide_first[4:0];
        decide_loaded <= 1'b1;
      end

      case (decide_state)
        DECIDE_IDLE: begin
          if (decide_loaded && heads_ready)
            decide_state <= DECIDE_SUM;
        end

        DECIDE_SUM: begin
          decide_state <= DECIDE_OUTPUT;
        end

        DECIDE_OUTPUT: begin
          if (output_free) begin
            decide_state <= DECIDE_IDLE;
            if (decide_following[5]) begin
              decide_cu <= decide_following[4:0];
            end
            else begin
              decide_loaded     <= 1'b0;
              decide_ctu        <= decide_ctu + 2'd1;
              ctx_release       <= 1'b1;
              ctx_release_index <= decide_ctu[0];
            end
          end
        end

        default: begin
          decide_state <= DECIDE_IDLE;
        end
      endcase
    end
  end

  // Cost of each shape: SATD plus lambda times the bins of both PUs
  for (genvar shape = 0; shape < 4; shape++) begin : g_cost
    always_ff @(posedge clock) begin
      if (decide_state == DECIDE_IDLE)
        shape_cost[shape] <= 21'(head[shape][75:56]) + 21'(decide_lambda) * 21'(head_bins[shape]);
    end
  end

  always_ff @(posedge clock) begin
    if (decide_state == DECIDE_IDLE)
      shape_enabled <= ctx_shape_enable[decide_ctu[0]];
  end

  // Lowest cost wins, the lower shape on a tie
  logic [3:0] wins;

  always_comb begin
    for (int shape = 0; shape < 4; shape++) begin
      wins[shape] = shape_enabled[shape];
      for (int other = 0; other < 4; other++) begin
        if (other < shape) begin
          if (shape_enabled[other] && !(shape_cost[shape] < shape_cost[other]))
            wins[shape] = 1'b0;
        end
        else if (other > shape) begin
          if (shape_enabled[other] && (shape_cost[other] < shape_cost[shape]))
            wins[shape] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (decide_state == DECIDE_SUM) begin
      none_enabled <= (shape_enabled == 4'd0);
      best_shape   <= 2'd0;
      for (int shape = 3; shape >= 0; shape--) begin
        if (wins[shape])
          best_shape <= 2'(shape);
      end
    end
  end

  logic [55:0]  chosen_vectors;
  logic [19:0]  chosen_satd;
  logic [7:0]   chosen_merge;
  logic [6:0]   chosen_bins;
  logic [20:0]  chosen_cost;
  logic         chosen_transposed;
  logic [31:0]  chosen_pu0;
  logic [31:0]  chosen_pu1;
  logic [127:0] result_next;

  logic [3:0][55:0] head_vectors;
  logic [3:0][19:0] head_satd;
  logic [3:0][7:0]  head_merge;

  for (genvar shape = 0; shape < 4; shape++) begin : g_fields
    assign head_vectors[shape] = head[shape][55:0];
    assign head_satd[shape]    = head[shape][75:56];
    assign head_merge[shape]   = head[shape][95:88];
  end

  assign chosen_vectors    = head_vectors[best_shape];
  assign chosen_satd       = head_satd[best_shape];
  assign chosen_merge      = head_merge[best_shape];
  assign chosen_bins       = head_bins[best_shape];
  assign chosen_cost       = shape_cost[best_shape];
  assign chosen_transposed = best_shape[1];
  assign chosen_pu0        = picture_vector(chosen_vectors[27:0], chosen_transposed);
  assign chosen_pu1        = picture_vector(chosen_vectors[55:28], chosen_transposed);

  always_comb begin
    if (none_enabled)
      result_next = {120'd0, 1'b1, 2'd0, decide_cu};
    else
      result_next = {chosen_bins, chosen_cost, chosen_satd, chosen_pu1, chosen_pu0,
                     chosen_merge, 1'b0, best_shape, decide_cu};
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      res_valid_q <= 1'b0;
    else if (pop)
      res_valid_q <= 1'b1;
    else if (res_ready)
      res_valid_q <= 1'b0;
  end

  logic output_clock;

  fme_clock_gate u_output_gate (
    .clock       (clock),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data_q <= result_next;
    res_last_q <= !decide_following[5];
  end

  assign res_valid    = res_valid_q && reset_n;
  assign res_data     = res_data_q;
  assign result_sent  = res_valid && res_ready;
  assign ctu_sent     = res_valid && res_ready && res_last_q;
  assign result_stall = res_valid && !res_ready;

  // ==========================================================================
  // Cell update and queue release
  // ==========================================================================

  logic [1:0] decide_quadrant;
  logic [2:0] decide_position;

  assign decide_quadrant = quadrant_of(decide_cu);
  assign decide_position = 3'(decide_cu - 5'(5 * decide_quadrant));

  logic [27:0] cell_picture;

  assign cell_picture = chosen_transposed ? {chosen_vectors[41:28], chosen_vectors[55:42]} : chosen_vectors[55:28];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cell_write  <= 1'b0;
      result_free <= 1'b0;
      decided_seq <= 4'd0;
    end
    else begin
      cell_write  <= pop && (decide_position != 3'd0);
      result_free <= pop;
      if (result_free)
        decided_seq <= decided_seq + 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (pop) begin
      cell_x         <= {decide_quadrant[0], !decide_position[0]};
      cell_y         <= {decide_quadrant[1], decide_position >= 3'd3};
      cell_vector    <= cell_picture;
      cell_available <= !none_enabled;
    end
  end

endmodule
