// ============================================================================
// fme_cost_rank.sv   Cost intake, ranking, start vectors and job table
// ============================================================================

module fme_cost_rank (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             test_enable,

  input  logic             cost_valid,
  output logic             cost_ready,
  input  logic [127:0]     cost_data,
  input  logic             cost_last,

  input  logic [7:0]       lambda,
  input  logic [3:0]       shape_enable,
  input  logic             merge_enable,
  input  logic [2:0]       merge_limit,

  output logic             sv_valid,
  input  logic             sv_ready,
  output logic [31:0]      sv_data,

  output logic [1:0]       ctx_valid,
  output logic [1:0]       ctx_tag,
  output logic [1:0][19:0] ctx_mask,
  output logic [1:0]       ctx_left,
  output logic [1:0][7:0]  ctx_lambda,
  output logic [1:0][3:0]  ctx_shape_enable,
  output logic [1:0]       ctx_merge_enable,
  output logic [1:0][2:0]  ctx_merge_limit,
  input  logic             ctx_release,
  input  logic             ctx_release_index,

  output logic [1:0]       slot_valid,
  input  logic             slot_release,
  input  logic             slot_release_index,
  input  logic             table_slot,
  input  logic [2:0]       table_cu,
  output logic [7:0][27:0] table_vectors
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

  // First present CU at or after index first, found flag in bit 5
  function automatic logic [5:0] next_present(input logic [19:0] mask, input logic [5:0] first);
    logic [5:0] result;
    result = 6'd0;
    for (int index = 19; index >= 0; index--) begin
      if (mask[index] && (6'(index) >= first))
        result = {1'b1, 5'(index)};
    end
    return result;
  endfunction

  function automatic logic [7:0] cu_base(input logic [2:0] position);
    case (position)
      3'd0:    return 8'd0;
      3'd1:    return 8'd66;
      3'd2:    return 8'd84;
      3'd3:    return 8'd102;
      default: return 8'd120;
    endcase
  endfunction

  // ==========================================================================
  // CTU context queue
  // ==========================================================================

  logic       cost_taken;
  logic       header_taken;
  logic       expect_header;
  logic [1:0] intake_ctu;

  assign cost_taken   = cost_valid && cost_ready;
  assign header_taken = cost_taken && expect_header;

  logic [1:0] ctx_valid_next;

  always_comb begin
    ctx_valid_next = ctx_valid;
    if (ctx_release)
      ctx_valid_next[ctx_release_index] = 1'b0;
    if (header_taken)
      ctx_valid_next[intake_ctu[0]] = 1'b1;
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      ctx_valid <= 2'b00;
    else
      ctx_valid <= ctx_valid_next;
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_context
    logic entry_clock;

    fme_clock_gate u_gate (
      .clock       (clock),
      .enable      (header_taken && (intake_ctu[0] == 1'(entry))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic        tag_q;
    logic [19:0] mask_q;
    logic        left_q;
    logic [7:0]  lambda_q;
    logic [3:0]  shape_enable_q;
    logic        merge_enable_q;
    logic [2:0]  merge_limit_q;

    always_ff @(posedge entry_clock) begin
      tag_q          <= intake_ctu[1];
      mask_q         <= cost_data[19:0];
      left_q         <= cost_data[20];
      lambda_q       <= lambda;
      shape_enable_q <= shape_enable;
      merge_enable_q <= merge_enable;
      merge_limit_q  <= (merge_limit > 3'd5) ? 3'd5 : merge_limit;
    end

    assign ctx_tag[entry]          = tag_q;
    assign ctx_mask[entry]         = mask_q;
    assign ctx_left[entry]         = left_q;
    assign ctx_lambda[entry]       = lambda_q;
    assign ctx_shape_enable[entry] = shape_enable_q;
    assign ctx_merge_enable[entry] = merge_enable_q;
    assign ctx_merge_limit[entry]  = merge_limit_q;
  end

  // ==========================================================================
  // Intake
  // ==========================================================================

  logic [19:0]     intake_mask;
  logic [4:0]      intake_cu;
  logic [6:0]      intake_beat;
  logic            intake_buffer;
  logic            quadrant_open;
  logic [1:0]      buffer_full;
  logic [1:0][1:0] buffer_quadrant;
  logic [1:0][4:0] buffer_present;

  logic            expect_header_next;
  logic [1:0]      intake_ctu_next;
  logic [4:0]      intake_cu_next;
  logic [6:0]      intake_beat_next;
  logic            intake_buffer_next;
  logic            quadrant_open_next;
  logic            quadrant_done;
  logic [1:0]      buffer_full_next;
  logic            rank_release;
  logic            rank_buffer;

  logic [4:0]      header_first;
  logic [5:0]      intake_following;
  logic [1:0]      intake_quadrant;
  logic [4:0]      intake_present;

  assign header_first     = 5'(next_present(cost_data[19:0], 6'd0));
  assign intake_following = next_present(intake_mask, {1'b0, intake_cu} + 6'd1);
  assign intake_quadrant  = quadrant_of(intake_cu);
  assign intake_present   = 5'(intake_mask >> (5 * intake_quadrant));

  always_comb begin
    expect_header_next = expect_header;
    intake_ctu_next    = intake_ctu;
    intake_cu_next     = intake_cu;
    intake_beat_next   = intake_beat;
    intake_buffer_next = intake_buffer;
    quadrant_open_next = quadrant_open;
    quadrant_done      = 1'b0;

    if (cost_taken) begin
      if (expect_header) begin
        expect_header_next = 1'b0;
        intake_cu_next     = header_first;
        intake_beat_next   = 7'd0;
      end
      else begin
        quadrant_open_next = 1'b1;
        intake_beat_next   = intake_beat + 7'd1;
        if (cost_last) begin
          intake_beat_next = 7'd0;
          intake_cu_next   = intake_following[4:0];
          if (!intake_following[5] || (quadrant_of(intake_following[4:0]) != intake_quadrant)) begin
            quadrant_done      = 1'b1;
            quadrant_open_next = 1'b0;
            intake_buffer_next = !intake_buffer;
          end
          if (!intake_following[5]) begin
            expect_header_next = 1'b1;
            intake_ctu_next    = intake_ctu + 2'd1;
          end
        end
      end
    end

    buffer_full_next = buffer_full;
    if (rank_release)
      buffer_full_next[rank_buffer] = 1'b0;
    if (quadrant_done)
      buffer_full_next[intake_buffer] = 1'b1;
  end

  logic cost_ready_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      expect_header <= 1'b1;
      intake_ctu    <= 2'd0;
      intake_cu     <= 5'd0;
      intake_beat   <= 7'd0;
      intake_buffer <= 1'b0;
      quadrant_open <= 1'b0;
      buffer_full   <= 2'b00;
      cost_ready_q  <= 1'b0;
    end
    else begin
      expect_header <= expect_header_next;
      intake_ctu    <= intake_ctu_next;
      intake_cu     <= intake_cu_next;
      intake_beat   <= intake_beat_next;
      intake_buffer <= intake_buffer_next;
      quadrant_open <= quadrant_open_next;
      buffer_full   <= buffer_full_next;
      if (expect_header_next)
        cost_ready_q <= !ctx_valid_next[intake_ctu_next[0]];
      else
        cost_ready_q <= quadrant_open_next || !buffer_full_next[intake_buffer_next];
    end
  end

  assign cost_ready = cost_ready_q && reset_n;

  always_ff @(posedge clock) begin
    if (header_taken)
      intake_mask <= cost_data[19:0];
    if (quadrant_done) begin
      buffer_quadrant[intake_buffer] <= intake_quadrant;
      buffer_present[intake_buffer]  <= intake_present;
    end
  end

  // Cost beats are written from the input register on the next edge
  logic         write_valid_q;
  logic         write_buffer_q;
  logic [7:0]   write_address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clock) begin
    if (!reset_n)
      write_valid_q <= 1'b0;
    else
      write_valid_q <= cost_taken && !expect_header;
  end

  always_ff @(posedge clock) begin
    write_buffer_q  <= intake_buffer;
    write_address_q <= cu_base(3'(intake_cu - 5 * intake_quadrant)) + 8'(intake_beat);
    write_data_q    <= cost_data;
  end

  // ==========================================================================
  // Cost buffers
  // ==========================================================================

  logic                read_valid_q;
  logic                read_buffer_q;
  logic [7:0]          read_address_q;
  logic [1:0][127:0]   ram_read_data;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_cost_ram
    logic ram_write;
    logic ram_read;

    assign ram_write = write_valid_q && (write_buffer_q == 1'(buffer));
    assign ram_read  = read_valid_q && (read_buffer_q == 1'(buffer));

    fme_cost_ram u_ram (
      .clock      (clock),
      .enable     (ram_write || ram_read),
      .write      (ram_write),
      .address    (ram_write ? write_address_q : read_address_q),
      .write_data (write_data_q),
      .read_data  (ram_read_data[buffer])
    );
  end

  // ==========================================================================
  // Ranking control
  // ==========================================================================

  // Every word is read twice, once for vectors 0 to 3 and once for vectors 4
  // to 7, so that four adder lanes serve all eight vectors. The choice then
  // takes one vector and one PU per cycle.
  typedef enum logic [2:0] {
    RANK_IDLE,
    RANK_READ,
    RANK_WAIT,
    RANK_PICK,
    RANK_FLUSH,
    RANK_EMIT
  } rank_state_t;

  rank_state_t rank_state;
  logic        rank_slot;
  logic [1:0]  rank_quadrant;
  logic [4:0]  rank_remaining;
  logic [2:0]  rank_position;
  logic [7:0]  rank_count;
  logic [5:0]  pick_count;
  logic [1:0]  flush_count;
  logic        rank_clear;
  logic        emit;
  logic        emit_last;

  function automatic logic [2:0] lowest_position(input logic [4:0] present);
    logic [2:0] result;
    result = 3'd0;
    for (int position = 4; position >= 0; position--) begin
      if (present[position])
        result = 3'(position);
    end
    return result;
  endfunction

  logic [7:0] rank_total;
  logic [4:0] rank_others;

  assign rank_others  = rank_remaining & ~(5'd1 << rank_position);
  assign rank_total   = (rank_position == 3'd0) ? 8'd131 : 8'd35;
  assign rank_release = (rank_state == RANK_READ) && (rank_count == rank_total) &&
                        (rank_others == 5'd0);
  assign emit         = (rank_state == RANK_EMIT);
  assign emit_last    = emit && (rank_others == 5'd0);

  // Read tags follow the memory by two edges
  logic       tag_a_valid;
  logic [1:0] tag_a_kind;
  logic [5:0] tag_a_block;
  logic       tag_a_half;
  logic       tag_a_last;
  logic       tag_b_valid;
  logic [1:0] tag_b_kind;
  logic [5:0] tag_b_block;
  logic       tag_b_half;
  logic       tag_b_last;
  logic       tag_b_buffer;
  logic       tag_c_valid;
  logic [1:0] tag_c_kind;
  logic       tag_c_half;
  logic       tag_c_last;
  logic       tag_c_row_first;
  logic       tag_c_row_last;
  logic       tag_c_column_first;
  logic       tag_c_column_last;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      rank_state     <= RANK_IDLE;
      rank_buffer    <= 1'b0;
      rank_slot      <= 1'b0;
      rank_remaining <= 5'd0;
      rank_count     <= 8'd0;
      pick_count     <= 6'd0;
      flush_count    <= 2'd0;
      read_valid_q   <= 1'b0;
      rank_clear     <= 1'b0;
      slot_valid     <= 2'b00;
    end
    else begin
      read_valid_q <= 1'b0;
      rank_clear   <= 1'b0;

      if (slot_release)
        slot_valid[slot_release_index] <= 1'b0;

      case (rank_state)
        RANK_IDLE: begin
          if (buffer_full[rank_buffer] && !slot_valid[rank_slot]) begin
            rank_remaining <= buffer_present[rank_buffer];
            rank_position  <= lowest_position(buffer_present[rank_buffer]);
            rank_quadrant  <= buffer_quadrant[rank_buffer];
            rank_count     <= 8'd0;
            rank_clear     <= 1'b1;
            rank_state     <= RANK_READ;
          end
        end

        RANK_READ: begin
          read_valid_q   <= 1'b1;
          read_buffer_q  <= rank_buffer;
          read_address_q <= cu_base(rank_position) + {1'b0, rank_count[7:1]};
          rank_count     <= rank_count + 8'd1;
          if (rank_count == rank_total) begin
            rank_state <= RANK_WAIT;
            if (rank_release)
              rank_buffer <= !rank_buffer;
          end
        end

        RANK_WAIT: begin
          pick_count <= 6'd0;
          if (tag_c_valid && tag_c_last)
            rank_state <= RANK_PICK;
        end

        RANK_PICK: begin
          pick_count  <= pick_count + 6'd1;
          flush_count <= 2'd0;
          if (pick_count == 6'd63)
            rank_state <= RANK_FLUSH;
        end

        RANK_FLUSH: begin
          flush_count <= flush_count + 2'd1;
          if (flush_count == 2'd2)
            rank_state <= RANK_EMIT;
        end

        RANK_EMIT: begin
          if (emit) begin
            rank_remaining[rank_position] <= 1'b0;
            rank_count                    <= 8'd0;
            rank_clear                    <= 1'b1;
            if (emit_last) begin
              slot_valid[rank_slot] <= 1'b1;
              rank_slot             <= !rank_slot;
              rank_state            <= RANK_IDLE;
            end
            else begin
              rank_position <= lowest_position(rank_others);
              rank_state    <= RANK_READ;
            end
          end
        end

        default: begin
          rank_state <= RANK_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Blocks arrive in z-order, so the block position is the deinterleaved index
  logic       size_32;
  logic [2:0] block_x;
  logic [2:0] block_y;
  logic [1:0] row_quarter;
  logic [1:0] column_quarter;

  assign size_32        = (rank_position == 3'd0);
  assign block_x        = {tag_b_block[4], tag_b_block[2], tag_b_block[0]};
  assign block_y        = {tag_b_block[5], tag_b_block[3], tag_b_block[1]};
  assign row_quarter    = size_32 ? block_y[2:1] : block_y[1:0];
  assign column_quarter = size_32 ? block_x[2:1] : block_x[1:0];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
      tag_c_valid <= 1'b0;
    end
    else begin
      tag_a_valid <= (rank_state == RANK_READ);
      tag_b_valid <= tag_a_valid;
      tag_c_valid <= tag_b_valid;
    end
  end

  logic [127:0] rank_data_q;

  always_ff @(posedge clock) begin
    tag_a_kind         <= (rank_count[7:1] == 7'd0) ? 2'd0 : ((rank_count[7:1] == 7'd1) ? 2'd1 : 2'd2);
    tag_a_block        <= 6'(rank_count[7:1] - 7'd2);
    tag_a_half         <= rank_count[0];
    tag_a_last         <= (rank_count == rank_total);
    tag_b_kind         <= tag_a_kind;
    tag_b_block        <= tag_a_block;
    tag_b_half         <= tag_a_half;
    tag_b_last         <= tag_a_last;
    tag_b_buffer       <= read_buffer_q;
    tag_c_kind         <= tag_b_kind;
    tag_c_half         <= tag_b_half;
    tag_c_last         <= tag_b_last;
    tag_c_row_first    <= (row_quarter == 2'd0);
    tag_c_row_last     <= (row_quarter == 2'd3);
    tag_c_column_first <= (column_quarter == 2'd0);
    tag_c_column_last  <= (column_quarter == 2'd3);
    rank_data_q        <= ram_read_data[tag_b_buffer];
  end

  // ==========================================================================
  // Vectors and partial sums
  // ==========================================================================

  logic accumulate;

  assign accumulate = tag_c_valid && (tag_c_kind == 2'd2);

  // Vectors on the cost link are integer, so only their integer parts are kept
  logic [7:0][23:0] cu_vector;

  for (genvar half = 0; half < 2; half++) begin : g_vector
    logic             vector_clock;
    logic [3:0][23:0] vector_q;

    fme_clock_gate u_gate (
      .clock       (clock),
      .enable      (tag_c_valid && (tag_c_kind == 2'(half)) && !tag_c_half),
      .test_enable (test_enable),
      .gated_clock (vector_clock)
    );

    always_ff @(posedge vector_clock) begin
      for (int vector = 0; vector < 4; vector++)
        vector_q[vector] <= {rank_data_q[32 * vector + 18 +: 12], rank_data_q[32 * vector + 2 +: 12]};
    end

    assign cu_vector[4 * half +: 4] = vector_q;
  end

  // Sums 0 to 4 are the first row quarter, the last row quarter, the first
  // column quarter, the last column quarter and the whole CU. A block lies in
  // one row quarter and one column quarter, so sums 0 and 1 share an adder,
  // as do sums 2 and 3, and the clock gates pick the sums that are written.
  logic [4:0][7:0][21:0] partial_sum;
  logic [3:0][15:0]      lane_cost;
  logic [3:0][21:0]      row_sum;
  logic [3:0][21:0]      column_sum;
  logic [3:0][21:0]      total_sum;

  // The half and quarter tags select the adder inputs of every lane, so each
  // lane gets its own copies: half for the cost and total, half for the row,
  // half for the column, first row and first column. Each copy has its own
  // process with keep, which stops synthesis from merging them.
  logic [4:0]      lane_tag_next;
  logic [3:0][4:0] lane_tag;

  assign lane_tag_next = {(column_quarter == 2'd0), (row_quarter == 2'd0), {3{tag_b_half}}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_tag
    for (genvar copy = 0; copy < 5; copy++) begin : g_copy
      (* keep *)
      always_ff @(posedge clock)
        lane_tag[lane][copy] <= lane_tag_next[copy];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic half_cost;
      logic half_row;
      logic half_column;
      logic row_first;
      logic column_first;
      {column_first, row_first, half_column, half_row, half_cost} = lane_tag[lane];
      lane_cost[lane]  = half_cost ? rank_data_q[16 * (lane + 4) +: 16] : rank_data_q[16 * lane +: 16];
      total_sum[lane]  = half_cost ? partial_sum[4][lane + 4] : partial_sum[4][lane];
      row_sum[lane]    = row_first ? partial_sum[0][4 * half_row + lane] : partial_sum[1][4 * half_row + lane];
      column_sum[lane] = column_first ? partial_sum[2][4 * half_column + lane] : partial_sum[3][4 * half_column + lane];
      row_sum[lane]    = row_sum[lane] + 22'(lane_cost[lane]);
      column_sum[lane] = column_sum[lane] + 22'(lane_cost[lane]);
      total_sum[lane]  = total_sum[lane] + 22'(lane_cost[lane]);
    end
  end

  logic [4:0] sum_enable;

  assign sum_enable[0] = accumulate && tag_c_row_first;
  assign sum_enable[1] = accumulate && tag_c_row_last;
  assign sum_enable[2] = accumulate && tag_c_column_first;
  assign sum_enable[3] = accumulate && tag_c_column_last;
  assign sum_enable[4] = accumulate;

  // A quarter holds at most 16 blocks, so its sums need 20 bits
  for (genvar group = 0; group < 5; group++) begin : g_sum
    localparam int WIDTH = (group < 4) ? 20 : 22;

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                  sum_clock;
      logic [3:0][WIDTH-1:0] sum_q;

      fme_clock_gate u_gate (
        .clock       (clock),
        .enable      (rank_clear || (sum_enable[group] && (tag_c_half == 1'(half)))),
        .test_enable (test_enable),
        .gated_clock (sum_clock)
      );

      always_ff @(posedge sum_clock) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (rank_clear)
            sum_q[lane] <= '0;
          else if (group < 2)
            sum_q[lane] <= WIDTH'(row_sum[lane]);
          else if (group < 4)
            sum_q[lane] <= WIDTH'(column_sum[lane]);
          else
            sum_q[lane] <= WIDTH'(total_sum[lane]);
        end
      end

      for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        assign partial_sum[group][4 * half + lane] = 22'(sum_q[lane]);
      end
    end
  end

  // ==========================================================================
  // Start vector choice
  // ==========================================================================

  // One vector and one PU per cycle: select the sums of the vector, form the
  // PU sum, compare it with the best so far
  logic             select_valid;
  logic [2:0]       select_vector;
  logic [2:0]       select_pu;
  logic [7:0]       pick_select;
  logic             picked_valid;
  logic [2:0]       picked_index;
  logic [2:0]       picked_pu;
  logic [4:0][21:0] picked_sum;
  logic [23:0]      picked_vector;
  logic             pu_sum_valid;
  logic [2:0]       pu_sum_index;
  logic [2:0]       pu_sum_pu;
  logic [21:0]      pu_sum;
  logic [23:0]      pu_sum_vector;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      picked_valid <= 1'b0;
      pu_sum_valid <= 1'b0;
    end
    else begin
      select_valid <= (rank_state == RANK_PICK);
      picked_valid <= select_valid;
      pu_sum_valid <= picked_valid;
    end
  end

  always_ff @(posedge clock) begin
    select_vector <= pick_count[5:3];
    select_pu     <= pick_count[2:0];
    pick_select   <= 8'(1) << pick_count[5:3];
  end

  // A one-hot select keeps the eight-way choice to an AND-OR
  logic [4:0][21:0] pick_sum;
  logic [23:0]      pick_vector_value;

  always_comb begin
    pick_sum          = '0;
    pick_vector_value = 24'd0;
    for (int vector = 0; vector < 8; vector++) begin
      if (pick_select[vector]) begin
        pick_sum[0]       = pick_sum[0] | partial_sum[0][vector];
        pick_sum[1]       = pick_sum[1] | partial_sum[1][vector];
        pick_sum[2]       = pick_sum[2] | partial_sum[2][vector];
        pick_sum[3]       = pick_sum[3] | partial_sum[3][vector];
        pick_sum[4]       = pick_sum[4] | partial_sum[4][vector];
        pick_vector_value = pick_vector_value | cu_vector[vector];
      end
    end
  end

  always_ff @(posedge clock) begin
    picked_sum    <= pick_sum;
    picked_vector <= pick_vector_value;
    picked_index  <= select_vector;
    picked_pu     <= select_pu;
  end

  // PU sums in sv_ order: R0, T-R0, T-R3, R3, C0, T-C0, T-C3, C3
  logic [21:0] quarter_sum;
  logic        complement;

  always_comb begin
    case (picked_pu[2:1])
      2'd0:    quarter_sum = picked_sum[0];
      2'd1:    quarter_sum = picked_sum[1];
      2'd2:    quarter_sum = picked_sum[2];
      default: quarter_sum = picked_sum[3];
    endcase
    complement = (picked_pu[0] != picked_pu[1]);
  end

  always_ff @(posedge clock) begin
    pu_sum        <= complement ? picked_sum[4] - quarter_sum : quarter_sum;
    pu_sum_vector <= picked_vector;
    pu_sum_index  <= picked_index;
    pu_sum_pu     <= picked_pu;
  end

  // Strictly lower replaces, so the lowest index wins a tie. The best-sum
  // registers take a plain enable: behind a clock gate, whose enable must
  // settle about 220 ps ahead of the flops' clock, the 22-bit compare missed
  // the gate's check by 78 ps at SS.
  logic [7:0][21:0] best_sum;
  logic [7:0][2:0]  best_index;
  logic [7:0][23:0] best_vector;

  for (genvar pu = 0; pu < 8; pu++) begin : g_best
    logic        better;
    logic [21:0] sum_q;
    logic [2:0]  index_q;
    logic [23:0] vector_q;

    assign better = pu_sum_valid && (pu_sum_pu == 3'(pu)) && ((pu_sum_index == 3'd0) || (pu_sum < sum_q));

    always_ff @(posedge clock) begin
      if (better) begin
        sum_q    <= pu_sum;
        index_q  <= pu_sum_index;
        vector_q <= pu_sum_vector;
      end
    end

    assign best_sum[pu]    = sum_q;
    assign best_index[pu]  = index_q;
    assign best_vector[pu] = vector_q;
  end

  // ==========================================================================
  // Start-vector link
  // ==========================================================================

  // The integer search may take each sv_ beat only when it needs it, so the
  // ranking never waits for sv_ready. A CU's beat is written on its emit and
  // taken before its first window, and its job-table slot is released only
  // after its job, so no more than the ten CUs of the two slots are ever
  // waiting: ten entries always have room on an emit. sv_ready moves only
  // the one-hot read pointer and the valid flags. The entries take a plain
  // enable, so that they share the ungated tree with the other port
  // registers.
  localparam int SV_DEPTH = 10;

  logic [SV_DEPTH-1:0]        sv_entry_valid;
  logic [SV_DEPTH-1:0]        sv_write_select;
  logic [SV_DEPTH-1:0]        sv_read_select;
  logic [SV_DEPTH-1:0][28:0]  sv_entry;
  logic                       sv_head_valid;
  logic                       sv_taken;
  logic [28:0]                sv_head;

  assign sv_head_valid = |(sv_entry_valid & sv_read_select);
  assign sv_taken      = sv_head_valid && sv_ready;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sv_entry_valid  <= '0;
      sv_write_select <= SV_DEPTH'(1);
      sv_read_select  <= SV_DEPTH'(1);
    end
    else begin
      sv_entry_valid <= (sv_entry_valid | (emit ? sv_write_select : '0)) & ~(sv_taken ? sv_read_select : '0);
      if (emit)
        sv_write_select <= {sv_write_select[SV_DEPTH-2:0], sv_write_select[SV_DEPTH-1]};
      if (sv_taken)
        sv_read_select <= {sv_read_select[SV_DEPTH-2:0], sv_read_select[SV_DEPTH-1]};
    end
  end

  for (genvar entry = 0; entry < SV_DEPTH; entry++) begin : g_sv_entry
    always_ff @(posedge clock) begin
      if (emit && sv_write_select[entry])
        sv_entry[entry] <= {5'(5 * rank_quadrant) + 5'(rank_position), best_index};
    end
  end

  // The read select is one-hot, which keeps the ten-way choice to an AND-OR
  always_comb begin
    sv_head = '0;
    for (int entry = 0; entry < SV_DEPTH; entry++) begin
      if (sv_read_select[entry])
        sv_head = sv_head | sv_entry[entry];
    end
  end

  assign sv_valid = sv_head_valid && reset_n;
  assign sv_data  = {3'd0, sv_head};

  // The bound of ten entries above: an emit always finds its entry free. The
  // check is armed by a reset of five edges or more, because the state before
  // the first reset is arbitrary in a gate-level run and the synchronizer's
  // first values can look like a short reset.
`ifndef SYNTHESIS
  int unsigned sv_reset_edges = 0;
  bit          sv_check_armed = 1'b0;

  always_ff @(posedge clock) begin
    sv_reset_edges <= reset_n ? 0 : sv_reset_edges + 1;
    if (!reset_n && (sv_reset_edges >= 4))
      sv_check_armed <= 1'b1;
    if (sv_check_armed && reset_n && emit)
      assert (!(|(sv_entry_valid & sv_write_select)))
        else $error("fme_cost_rank: start-vector entry still full on an emit");
  end
`endif

  // ==========================================================================
  // Job table
  // ==========================================================================

  // Start vectors are integer, so a quarter-pel component is held as its
  // integer part of 12 bits
  logic [9:0][7:0][23:0] table_entry;

  for (genvar entry = 0; entry < 10; entry++) begin : g_job_table
    logic entry_clock;

    fme_clock_gate u_gate (
      .clock       (clock),
      .enable      (emit && (rank_slot == 1'(entry / 5)) && (rank_position == 3'(entry % 5))),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic [7:0][23:0] entry_q;

    always_ff @(posedge entry_clock)
      entry_q <= best_vector;

    assign table_entry[entry] = entry_q;
  end

  // The read select is one-hot and registered, which keeps the ten-way
  // choice to an AND-OR. The CU being read stays for many cycles.
  logic [9:0]       table_select;
  logic [7:0][23:0] table_read;

  always_ff @(posedge clock)
    table_select <= 10'(1) << ({1'b0, table_slot} * 4'd5 + {1'b0, table_cu});

  always_comb begin
    table_read = '0;
    for (int entry = 0; entry < 10; entry++) begin
      if (table_select[entry])
        table_read = table_read | table_entry[entry];
    end
  end

  always_comb begin
    for (int pu = 0; pu < 8; pu++) begin
      logic [23:0] stored;
      stored            = table_read[pu];
      table_vectors[pu] = {stored[23:12], 2'b00, stored[11:0], 2'b00};
    end
  end

endmodule
