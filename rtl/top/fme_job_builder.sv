// ============================================================================
// fme_job_builder.sv   Cell table, candidates and job issue
// ============================================================================

module fme_job_builder (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   test_enable,

  input  logic [1:0]             ctx_valid,
  input  logic [1:0]             ctx_tag,
  input  logic [1:0][19:0]       ctx_mask,
  input  logic [1:0]             ctx_left,
  input  logic [1:0][7:0]        ctx_lambda,
  input  logic [1:0]             ctx_merge_enable,
  input  logic [1:0][2:0]        ctx_merge_limit,

  input  logic [1:0]             slot_valid,
  output logic                   slot_release,
  output logic                   slot_release_index,
  output logic                   table_slot,
  output logic [2:0]             table_cu,
  input  logic [7:0][27:0]       table_vectors,

  input  logic [1:0]             nbr_full,
  input  logic [1:0][5:0][27:0]  nbr_vector,
  input  logic [1:0][5:0]        nbr_available,
  output logic                   nbr_release,
  output logic                   nbr_release_index,

  input  logic [3:0]             decided_seq,
  input  logic                   cell_write,
  input  logic [1:0]             cell_x,
  input  logic [1:0]             cell_y,
  input  logic [27:0]            cell_vector_in,
  input  logic                   cell_available_in,
  input  logic                   result_free,
  input  logic [3:0]             result_valid,

  input  logic [3:0][3:0]        window_done,
  input  logic [1:0][3:0]        copy_done,

  output logic [3:0]             job_valid,
  output logic [3:0]             job_last,
  output logic [3:0][63:0]       job_data
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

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

  function automatic logic [27:0] swap(input logic [27:0] vector);
    return {vector[13:0], vector[27:14]};
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    JOB_CTU,
    JOB_WAIT,
    JOB_FETCH,
    JOB_KEEP,
    JOB_LIST,
    JOB_ISSUE,
    JOB_NEXT
  } job_state_t;

  job_state_t  job_state;
  logic [1:0]  job_ctu;
  logic [4:0]  job_cu;
  logic [3:0]  job_seq;
  logic        job_slot;
  logic [3:0]  issued;
  logic [3:0]  serializer_busy;
  logic [3:0]  data_ready;
  logic [3:0]  start;
  logic [3:0][1:0] result_credit;
  logic        ctu_start;
  logic [2:0]  fetch_count;
  logic [3:0]  outstanding;
  logic        after_32;
  logic        decided;

  logic        job_context;
  logic [19:0] job_mask;
  logic [4:0]  job_first;
  logic [5:0]  following;
  logic [5:0]  job_following;
  logic [1:0]  job_quadrant;
  logic [2:0]  job_position;

  assign job_context = ctx_valid[job_ctu[0]] && (ctx_tag[job_ctu[0]] == job_ctu[1]);
  assign job_mask    = ctx_mask[job_ctu[0]];

  always_comb begin
    job_first = 5'd0;
    following = 6'd0;
    for (int index = 19; index >= 0; index--) begin
      if (job_mask[index]) begin
        job_first = 5'(index);
        if (5'(index) > job_cu)
          following = {1'b1, 5'(index)};
      end
    end
  end

  // The CU stays for many cycles, so its derived values are registered
  always_ff @(posedge clock) begin
    job_following <= following;
    job_quadrant  <= quadrant_of(job_cu);
    job_position  <= 3'(job_cu - 5'(5 * quadrant_of(job_cu)));
  end

  assign ctu_start = (job_state == JOB_CTU) && job_context && nbr_full[job_ctu[0]] &&
                     (decided_seq == job_seq);

  // A 32x32 CU writes no cell, so the first 16x16 CU of its quadrant needs
  // only the decisions before it. Its jobs may then start while other
  // instances still work on the 32x32 CU, which is what the second entry of
  // each result queue is for. An instance gets a job only when it has
  // returned the result of its previous one.
  assign decided = (decided_seq == job_seq) || (after_32 && (decided_seq == job_seq - 4'd1));

  always_comb begin
    for (int index = 0; index < 4; index++)
      start[index] = (job_state == JOB_ISSUE) && !issued[index] && !serializer_busy[index] &&
                     data_ready[index] && (result_credit[index] != 2'd0) && !outstanding[index];
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      outstanding <= 4'd0;
    else
      outstanding <= (outstanding | start) & ~result_valid;
  end

  always_ff @(posedge clock) begin
    for (int index = 0; index < 4; index++)
      data_ready[index] <= (window_done[index] != job_seq) && (copy_done[index / 2] != job_seq);
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      job_state         <= JOB_CTU;
      job_ctu           <= 2'd0;
      job_cu            <= 5'd0;
      job_seq           <= 4'd0;
      job_slot          <= 1'b0;
      fetch_count       <= 3'd0;
      after_32          <= 1'b0;
      issued            <= 4'd0;
      slot_release      <= 1'b0;
      nbr_release       <= 1'b0;
      result_credit     <= {4{2'd2}};
    end
    else begin
      slot_release <= 1'b0;
      nbr_release  <= 1'b0;

      for (int index = 0; index < 4; index++)
        result_credit[index] <= result_credit[index] - 2'(start[index]) + 2'(result_free);

      case (job_state)
        JOB_CTU: begin
          after_32 <= 1'b0;
          if (ctu_start) begin
            job_cu    <= job_first;
            job_state <= JOB_WAIT;
          end
        end

        JOB_WAIT: begin
          fetch_count <= 3'd0;
          if (slot_valid[job_slot] && decided)
            job_state <= JOB_FETCH;
        end

        JOB_FETCH: begin
          fetch_count <= fetch_count + 3'd1;
          if (fetch_count == 3'd4)
            job_state <= JOB_KEEP;
        end

        JOB_KEEP: begin
          job_state <= JOB_LIST;
        end

        JOB_LIST: begin
          issued    <= 4'd0;
          job_state <= JOB_ISSUE;
        end

        JOB_ISSUE: begin
          issued <= issued | start;
          if ((issued == 4'hF) && (serializer_busy == 4'd0))
            job_state <= JOB_NEXT;
        end

        JOB_NEXT: begin
          job_seq  <= job_seq + 4'd1;
          after_32 <= (job_position == 3'd0);
          if (!job_following[5] || (quadrant_of(job_following[4:0]) != job_quadrant)) begin
            slot_release       <= 1'b1;
            slot_release_index <= job_slot;
            job_slot           <= !job_slot;
          end
          if (job_following[5]) begin
            job_cu    <= job_following[4:0];
            job_state <= JOB_WAIT;
          end
          else begin
            nbr_release       <= 1'b1;
            nbr_release_index <= job_ctu[0];
            job_ctu           <= job_ctu + 2'd1;
            job_state         <= JOB_CTU;
          end
        end

        default: begin
          job_state <= JOB_CTU;
        end
      endcase
    end
  end

  // ==========================================================================
  // Cell table
  // ==========================================================================

  logic [15:0][27:0] cell_vector;
  logic [15:0]       cell_available;
  logic [3:0][27:0]  left_vector;
  logic [3:0]        left_available;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      cell_available <= 16'd0;
      left_available <= 4'd0;
    end
    else if (ctu_start) begin
      cell_available <= 16'd0;
      for (int row = 0; row < 4; row++)
        left_available[row] <= cell_available[4 * row + 3];
    end
    else if (cell_write) begin
      cell_available[{cell_y, cell_x}] <= cell_available_in;
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_cell
    logic cell_clock;

    fme_clock_gate u_gate (
      .clock       (clock),
      .enable      (cell_write && ({cell_y, cell_x} == 4'(entry))),
      .test_enable (test_enable),
      .gated_clock (cell_clock)
    );

    logic [27:0] vector_q;

    always_ff @(posedge cell_clock)
      vector_q <= cell_vector_in;

    assign cell_vector[entry] = vector_q;
  end

  logic left_clock;

  fme_clock_gate u_left_gate (
    .clock       (clock),
    .enable      (ctu_start),
    .test_enable (test_enable),
    .gated_clock (left_clock)
  );

  always_ff @(posedge left_clock) begin
    for (int row = 0; row < 4; row++)
      left_vector[row] <= cell_vector[4 * row + 3];
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  logic left_exists;
  logic nbr_slot;

  logic [5:0][27:0] above_vector;
  logic [5:0]       above_available;

  assign left_exists     = ctx_left[job_ctu[0]];
  assign nbr_slot        = job_ctu[0];
  assign above_vector    = nbr_vector[nbr_slot];
  assign above_available = nbr_available[nbr_slot];

  // Cells A, B, C and E are fetched one per cycle through one multiplexer.
  // Coordinates run from -1 to 4 and are held with an offset of one.
  logic [2:0] cell_column;
  logic [2:0] cell_row;
  logic [2:0] fetch_column;
  logic [2:0] fetch_row;
  logic       fetch_valid;
  logic [1:0] fetch_index;

  always_comb begin
    cell_column = {job_quadrant[0], 1'b0} + 3'd1;
    cell_row    = {job_quadrant[1], 1'b0} + 3'd1;
    if (job_position != 3'd0) begin
      cell_column = cell_column + 3'(job_position[0] == 1'b0);
      cell_row    = cell_row + 3'(job_position >= 3'd3);
    end
  end

  always_ff @(posedge clock) begin
    fetch_valid <= (job_state == JOB_FETCH) && (fetch_count != 3'd4);
    fetch_index <= fetch_count[1:0];
    case (fetch_count[1:0])
      2'd0: begin
        fetch_column <= cell_column - 3'd1;
        fetch_row    <= (job_position == 3'd0) ? cell_row + 3'd1 : cell_row;
      end
      2'd1: begin
        fetch_column <= (job_position == 3'd0) ? cell_column + 3'd1 : cell_column;
        fetch_row    <= cell_row - 3'd1;
      end
      2'd2: begin
        fetch_column <= (job_position == 3'd0) ? cell_column + 3'd2 : cell_column + 3'd1;
        fetch_row    <= cell_row - 3'd1;
      end
      default: begin
        fetch_column <= cell_column - 3'd1;
        fetch_row    <= cell_row - 3'd1;
      end
    endcase
  end

  logic [28:0] fetched;

  always_comb begin
    fetched = 29'd0;
    if (fetch_row == 3'd0) begin
      for (int column = 0; column < 6; column++) begin
        if (fetch_column == 3'(column))
          fetched = {above_available[column], above_vector[column]};
      end
    end
    else if (fetch_column == 3'd0) begin
      for (int row = 0; row < 4; row++) begin
        if (fetch_row == 3'(row + 1))
          fetched = {left_available[row] && left_exists, left_vector[row]};
      end
    end
    else if (fetch_column != 3'd5) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          if ((fetch_row == 3'(row + 1)) && (fetch_column == 3'(column + 1)))
            fetched = {cell_available[4 * row + column], cell_vector[4 * row + column]};
        end
      end
    end
  end

  // Candidates A, B, C and E in that order
  logic [3:0][27:0] candidate;
  logic [3:0]       candidate_available;
  logic [3:0]       keep;
  logic             keep_zero;
  logic [27:0]      predictor;
  logic [4:0][27:0] merge_list;
  logic [2:0]       merge_count;

  always_ff @(posedge clock) begin
    if (fetch_valid) begin
      candidate[fetch_index]           <= fetched[27:0];
      candidate_available[fetch_index] <= fetched[28];
    end
  end

  logic [3:0]  keep_next;
  logic        zero_listed;
  logic [27:0] predictor_next;

  always_comb begin
    predictor_next = 28'd0;
    for (int index = 3; index >= 0; index--) begin
      if (candidate_available[index])
        predictor_next = candidate[index];
    end
  end

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      keep_next[index] = candidate_available[index];
      for (int earlier = 0; earlier < 3; earlier++) begin
        if ((earlier < index) && candidate_available[earlier] && (candidate[earlier] == candidate[index]))
          keep_next[index] = 1'b0;
      end
    end
    zero_listed = 1'b0;
    for (int index = 0; index < 4; index++) begin
      if (keep_next[index] && (candidate[index] == 28'd0))
        zero_listed = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (job_state == JOB_KEEP) begin
      keep      <= keep_next;
      keep_zero <= !zero_listed;
      predictor <= predictor_next;
    end
  end

  logic [4:0][27:0] list_next;
  logic [2:0]       list_length;
  logic [2:0]       count_next;

  always_comb begin
    list_next   = '0;
    list_length = 3'd0;
    for (int index = 0; index < 4; index++) begin
      if (keep[index]) begin
        list_next[list_length] = candidate[index];
        list_length            = list_length + 3'd1;
      end
    end
    if (keep_zero)
      list_length = list_length + 3'd1;

    if (!ctx_merge_enable[job_ctu[0]])
      count_next = 3'd0;
    else if (ctx_merge_limit[job_ctu[0]] < list_length)
      count_next = ctx_merge_limit[job_ctu[0]];
    else
      count_next = list_length;

    for (int index = 0; index < 5; index++) begin
      if (3'(index) >= merge_count)
        list_next[index] = 28'd0;
    end
  end

  // The count is registered in JOB_LIST, ahead of every job beat, to keep the
  // list length and the limit out of the path to the instance buses.
  always_ff @(posedge clock) begin
    if (job_state == JOB_LIST)
      merge_count <= count_next;
  end

  assign merge_list = list_next;

  // ==========================================================================
  // Job serializers
  // ==========================================================================

  assign table_slot = job_slot;
  assign table_cu   = job_position;

  logic [3:0][2:0] serializer_beat;

  for (genvar index = 0; index < 4; index++) begin : g_serializer
    localparam logic TRANSPOSED = (index >= 2);
    localparam logic QUARTER    = (index % 2 == 0);

    logic [27:0] start_0;
    logic [27:0] start_1;
    logic [27:0] predicted;
    logic [4:0][27:0] merge;
    logic [63:0] beat_data;

    always_comb begin
      start_0   = table_vectors[2 * index];
      start_1   = table_vectors[2 * index + 1];
      predicted = predictor;
      merge     = merge_list;
      if (TRANSPOSED) begin
        start_0   = swap(start_0);
        start_1   = swap(start_1);
        predicted = swap(predicted);
        for (int entry = 0; entry < 5; entry++)
          merge[entry] = swap(merge[entry]);
      end

      case (serializer_beat[index])
        3'd0: beat_data = {45'd0, job_cu, merge_count, ctx_lambda[job_ctu[0]], job_seq[0],
                           QUARTER, (job_position == 3'd0)};
        3'd1: beat_data = {8'd0, start_1, start_0};
        3'd2: beat_data = {36'd0, predicted};
        3'd3: beat_data = {8'd0, merge[1], merge[0]};
        3'd4: beat_data = {8'd0, merge[3], merge[2]};
        default: beat_data = {36'd0, merge[4]};
      endcase
    end

    always_ff @(posedge clock) begin
      if (!reset_n) begin
        serializer_busy[index] <= 1'b0;
        serializer_beat[index] <= 3'd0;
      end
      else if (start[index]) begin
        serializer_busy[index] <= 1'b1;
        serializer_beat[index] <= 3'd0;
      end
      else if (serializer_busy[index]) begin
        serializer_beat[index] <= serializer_beat[index] + 3'd1;
        if (serializer_beat[index] == 3'd5)
          serializer_busy[index] <= 1'b0;
      end
    end

    // The first station registers the job bus
    assign job_valid[index] = serializer_busy[index];
    assign job_last[index]  = serializer_busy[index] && (serializer_beat[index] == 3'd5);
    assign job_data[index]  = beat_data;
  end

endmodule
