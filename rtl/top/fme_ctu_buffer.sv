// ============================================================================
// fme_ctu_buffer.sv   CTU buffer, refill and current-block copy
// ============================================================================

module fme_ctu_buffer (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  test_enable,

  input  logic [1:0]            ctx_valid,
  input  logic [1:0]            ctx_tag,
  input  logic [1:0][19:0]      ctx_mask,

  output logic                  refill_allowed,
  input  logic                  refill_accept,
  input  logic                  refill_last,
  input  logic [127:0]          refill_data,

  input  logic [1:0]            pair_can_start,
  output logic [1:0]            pair_start,
  output logic [3:0]            copy_sequence,
  output logic [1:0]            pair_claim,

  output logic [1:0]            copy_valid,
  output logic [1:0]            copy_first,
  output logic [1:0]            copy_last,
  output logic [1:0]            copy_buffer,
  output logic [1:0][127:0]     copy_data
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

  function automatic logic [3:0] small_cus(input logic [19:0] mask, input logic [1:0] quadrant);
    return 4'(mask >> (5 * quadrant + 1));
  endfunction

  function automatic logic [1:0] lowest_cu(input logic [3:0] present);
    logic [1:0] result;
    result = 2'd0;
    for (int position = 3; position >= 0; position--) begin
      if (present[position])
        result = 2'(position);
    end
    return result;
  endfunction

  // ==========================================================================
  // Refill
  // ==========================================================================

  logic [1:0] refill_ctu;
  logic       refill_loaded;
  logic [1:0] refill_quadrant;
  logic [3:0] refill_cus;
  logic [3:0] refill_row;
  logic [3:0] filled;
  logic       release_quadrant;
  logic [1:0] release_index;

  logic        refill_context;
  logic [19:0] refill_mask;
  logic [1:0]  refill_cu;
  logic [2:0]  refill_next;
  logic [2:0]  refill_first;

  assign refill_context = ctx_valid[refill_ctu[0]] && (ctx_tag[refill_ctu[0]] == refill_ctu[1]);
  assign refill_mask    = ctx_mask[refill_ctu[0]];
  assign refill_cu      = lowest_cu(refill_cus);

  // Next quadrant with a present 16x16 CU, bit 2 when there is none
  always_comb begin
    refill_next  = 3'd4;
    refill_first = 3'd4;
    for (int quadrant = 3; quadrant >= 0; quadrant--) begin
      if (small_cus(refill_mask, 2'(quadrant)) != 4'd0) begin
        refill_first = 3'(quadrant);
        if (quadrant > int'(refill_quadrant))
          refill_next = 3'(quadrant);
      end
    end
  end

  logic       ram_write_q;
  logic [7:0] ram_write_address_q;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      refill_ctu    <= 2'd0;
      refill_loaded <= 1'b0;
      filled        <= 4'd0;
      ram_write_q   <= 1'b0;
    end
    else begin
      ram_write_q <= refill_accept;

      if (!refill_loaded) begin
        if (refill_context && !refill_first[2]) begin
          refill_loaded   <= 1'b1;
          refill_quadrant <= refill_first[1:0];
          refill_cus      <= small_cus(refill_mask, refill_first[1:0]);
          refill_row      <= 4'd0;
        end
      end
      else if (refill_accept) begin
        refill_row <= refill_row + 4'd1;
        if (refill_row == 4'd15)
          refill_cus[refill_cu] <= 1'b0;
        if (refill_last) begin
          filled[refill_quadrant] <= 1'b1;
          refill_row              <= 4'd0;
          if (refill_next[2]) begin
            refill_loaded <= 1'b0;
            refill_ctu    <= refill_ctu + 2'd1;
          end
          else begin
            refill_quadrant <= refill_next[1:0];
            refill_cus      <= small_cus(refill_mask, refill_next[1:0]);
          end
        end
      end

      if (release_quadrant)
        filled[release_index] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (refill_accept)
      ram_write_address_q <= {refill_quadrant[1], refill_cu[1], refill_row, refill_quadrant[0], refill_cu[0]};
  end

  // ==========================================================================
  // Copy sequencer
  // ==========================================================================

  typedef enum logic [3:0] {
    COPY_SEEK,
    COPY_WAIT,
    COPY_WANT_STRAIGHT,
    COPY_STRAIGHT,
    COPY_WANT_TRANSPOSED,
    COPY_FILL,
    COPY_GAP,
    COPY_DRAIN,
    COPY_DONE
  } copy_state_t;

  copy_state_t copy_state;
  logic [1:0]  copy_ctu;
  logic [4:0]  copy_cu;
  logic [3:0]  copy_seq;
  logic [5:0]  copy_count;
  logic [2:0]  copy_strip;

  logic        copy_context;
  logic [19:0] copy_mask;
  logic [5:0]  copy_found;
  logic [1:0]  copy_quadrant;
  logic [2:0]  copy_position;
  logic        copy_size_32;
  logic [5:0]  copy_row_base;
  logic [1:0]  copy_slot_base;
  logic        copy_last_in_quadrant;

  assign copy_context  = ctx_valid[copy_ctu[0]] && (ctx_tag[copy_ctu[0]] == copy_ctu[1]);
  assign copy_mask     = ctx_mask[copy_ctu[0]];
  assign copy_quadrant = quadrant_of(copy_cu);
  assign copy_position = 3'(copy_cu - 5'(5 * copy_quadrant));
  assign copy_size_32  = (copy_position == 3'd0);

  always_comb begin
    copy_found = 6'd0;
    for (int index = 19; index >= 0; index--) begin
      if (copy_mask[index] && (5'(index) >= copy_cu))
        copy_found = {1'b1, 5'(index)};
    end
  end

  always_comb begin
    copy_last_in_quadrant = 1'b1;
    for (int index = 0; index < 20; index++) begin
      if (copy_mask[index] && (5'(index) > copy_cu) && (quadrant_of(5'(index)) == copy_quadrant))
        copy_last_in_quadrant = 1'b0;
    end
  end

  always_comb begin
    copy_row_base  = {copy_quadrant[1], 5'd0};
    copy_slot_base = {copy_quadrant[0], 1'b0};
    if (!copy_size_32) begin
      copy_row_base[4]  = (copy_position >= 3'd3);
      copy_slot_base[0] = !copy_position[0];
    end
  end

  logic copy_straight_grant;
  logic copy_transposed_grant;

  assign copy_straight_grant   = (copy_state == COPY_WANT_STRAIGHT) && pair_can_start[0] && !refill_accept;
  assign copy_transposed_grant = (copy_state == COPY_WANT_TRANSPOSED) && pair_can_start[1] && !refill_accept;

  assign pair_start    = {copy_transposed_grant, copy_straight_grant};
  assign copy_sequence = copy_seq;

  assign refill_allowed = refill_loaded && !filled[refill_quadrant] &&
                          (copy_state != COPY_STRAIGHT) && (copy_state != COPY_FILL) &&
                          (copy_state != COPY_GAP) && (copy_state != COPY_DRAIN) &&
                          !((copy_state == COPY_WANT_STRAIGHT) && pair_can_start[0]) &&
                          !((copy_state == COPY_WANT_TRANSPOSED) && pair_can_start[1]);

  logic [5:0] straight_total;
  logic [5:0] fill_total;
  logic [2:0] strip_total;

  assign straight_total = copy_size_32 ? 6'd63 : 6'd15;
  assign fill_total     = copy_size_32 ? 6'd31 : 6'd15;
  assign strip_total    = copy_size_32 ? 3'd7 : 3'd1;

  // Launch register, two edges ahead of the steering register
  logic       launch_valid;
  logic [1:0] launch_kind;
  logic [7:0] launch_address;
  logic       launch_ram;
  logic       launch_lower;
  logic       launch_half;
  logic       launch_size_32;
  logic [2:0] launch_beat;
  logic       launch_first;
  logic       launch_last;
  logic       launch_buffer;

  localparam logic [1:0] KIND_STRAIGHT = 2'd0;
  localparam logic [1:0] KIND_FILL     = 2'd1;
  localparam logic [1:0] KIND_DRAIN    = 2'd2;

  logic       next_launch;
  logic [1:0] next_kind;
  logic [5:0] next_row;
  logic [1:0] next_slot;
  logic       next_ram;
  logic       next_half;
  logic [2:0] next_beat;
  logic       next_first;
  logic       next_last;

  always_comb begin
    next_launch = 1'b0;
    next_kind   = KIND_STRAIGHT;
    next_row    = copy_row_base;
    next_slot   = copy_slot_base;
    next_ram    = 1'b0;
    next_half   = 1'b0;
    next_beat   = copy_count[2:0];
    next_first  = 1'b0;
    next_last   = 1'b0;

    case (copy_state)
      COPY_WANT_STRAIGHT, COPY_STRAIGHT: begin
        next_launch = copy_straight_grant || (copy_state == COPY_STRAIGHT);
        next_first  = (copy_count == 6'd0);
        next_last   = (copy_count == straight_total);
        if (copy_size_32) begin
          next_row  = copy_row_base + {1'b0, copy_count[5:1]};
          next_slot = copy_slot_base + {1'b0, copy_count[0]};
        end
        else begin
          next_row = copy_row_base + copy_count;
        end
      end

      COPY_WANT_TRANSPOSED, COPY_FILL: begin
        next_launch = copy_transposed_grant || (copy_state == COPY_FILL);
        next_kind   = KIND_FILL;
        next_row    = copy_row_base + copy_count;
        if (copy_size_32) begin
          next_ram  = copy_strip[1];
          next_half = copy_strip[0];
          next_slot = copy_slot_base + {1'b0, copy_strip[2]};
        end
        else begin
          next_ram = copy_strip[0];
        end
      end

      COPY_DRAIN: begin
        next_launch = 1'b1;
        next_kind   = KIND_DRAIN;
        next_first  = (copy_strip == 3'd0) && (copy_count == 6'd0);
        next_last   = (copy_strip == strip_total) && (copy_count == 6'd7);
      end

      default: begin
        next_launch = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      copy_state       <= COPY_SEEK;
      copy_ctu         <= 2'd0;
      copy_cu          <= 5'd0;
      copy_seq         <= 4'd0;
      copy_count       <= 6'd0;
      copy_strip       <= 3'd0;
      launch_valid     <= 1'b0;
      release_quadrant <= 1'b0;
    end
    else begin
      launch_valid     <= next_launch;
      release_quadrant <= 1'b0;

      case (copy_state)
        COPY_SEEK: begin
          if (copy_context) begin
            if (copy_found[5]) begin
              copy_cu    <= copy_found[4:0];
              copy_state <= COPY_WAIT;
            end
            else begin
              copy_cu  <= 5'd0;
              copy_ctu <= copy_ctu + 2'd1;
            end
          end
        end

        COPY_WAIT: begin
          copy_count <= 6'd0;
          copy_strip <= 3'd0;
          if (filled[copy_quadrant])
            copy_state <= COPY_WANT_STRAIGHT;
        end

        COPY_WANT_STRAIGHT: begin
          if (copy_straight_grant) begin
            copy_count <= 6'd1;
            copy_state <= COPY_STRAIGHT;
          end
        end

        COPY_STRAIGHT: begin
          copy_count <= copy_count + 6'd1;
          if (copy_count == straight_total) begin
            copy_count <= 6'd0;
            copy_state <= COPY_WANT_TRANSPOSED;
          end
        end

        COPY_WANT_TRANSPOSED: begin
          if (copy_transposed_grant) begin
            copy_count <= 6'd1;
            copy_state <= COPY_FILL;
          end
        end

        COPY_FILL: begin
          copy_count <= copy_count + 6'd1;
          if (copy_count == fill_total) begin
            copy_count <= 6'd0;
            copy_state <= COPY_GAP;
          end
        end

        COPY_GAP: begin
          copy_state <= COPY_DRAIN;
        end

        COPY_DRAIN: begin
          copy_count <= copy_count + 6'd1;
          if (copy_count == 6'd7) begin
            copy_count <= 6'd0;
            copy_strip <= copy_strip + 3'd1;
            if (copy_strip == strip_total)
              copy_state <= COPY_DONE;
            else
              copy_state <= COPY_FILL;
          end
        end

        COPY_DONE: begin
          release_quadrant <= copy_last_in_quadrant;
          copy_seq         <= copy_seq + 4'd1;
          copy_state       <= COPY_SEEK;
          if (copy_cu == 5'd19) begin
            copy_cu  <= 5'd0;
            copy_ctu <= copy_ctu + 2'd1;
          end
          else begin
            copy_cu <= copy_cu + 5'd1;
          end
        end

        default: begin
          copy_state <= COPY_SEEK;
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (copy_state == COPY_DONE)
      release_index <= copy_quadrant;
  end

  always_ff @(posedge clock) begin
    launch_kind    <= next_kind;
    launch_address <= {next_row, next_slot};
    launch_ram     <= next_ram;
    launch_lower   <= next_row[4];
    launch_half    <= next_half;
    launch_size_32 <= copy_size_32;
    launch_beat    <= next_beat;
    launch_first   <= next_first;
    launch_last    <= next_last;
    launch_buffer  <= copy_seq[0];
  end

  // A launch decided on this edge reaches steering on the same edge as a
  // window beat accepted on the next one, so the claim is the decision
  assign pair_claim[0] = next_launch && (next_kind == KIND_STRAIGHT);
  assign pair_claim[1] = next_launch && (next_kind == KIND_DRAIN);

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic        ram_read;
  logic [63:0] even_read_data;
  logic [63:0] odd_read_data;

  assign ram_read = launch_valid && (launch_kind != KIND_DRAIN);

  fme_ctu_ram u_even_ram (
    .clock      (clock),
    .enable     (ram_write_q || ram_read),
    .write      (ram_write_q),
    .address    (ram_write_q ? ram_write_address_q : launch_address),
    .write_data (refill_data[63:0]),
    .read_data  (even_read_data)
  );

  fme_ctu_ram u_odd_ram (
    .clock      (clock),
    .enable     (ram_write_q || ram_read),
    .write      (ram_write_q),
    .address    (ram_write_q ? ram_write_address_q : launch_address),
    .write_data (refill_data[127:64]),
    .read_data  (odd_read_data)
  );

  // ==========================================================================
  // Read stage and transposer
  // ==========================================================================

  // The steering register takes the memory output and the transposer output
  // directly, two edges after launch
  logic       read_valid;
  logic [1:0] read_kind;
  logic       read_ram;
  logic       read_lower;
  logic       read_half;
  logic       read_size_32;
  logic [7:0] read_select;
  logic       read_first;
  logic       read_last;
  logic       read_buffer;

  logic [127:0] read_pixels;
  logic [127:0] transposed_pixels;

  always_ff @(posedge clock) begin
    if (!reset_n)
      read_valid <= 1'b0;
    else
      read_valid <= launch_valid;
  end

  always_ff @(posedge clock) begin
    read_kind    <= launch_kind;
    read_ram     <= launch_ram;
    read_lower   <= launch_lower;
    read_half    <= launch_half;
    read_size_32 <= launch_size_32;
    read_select  <= 8'(1) << launch_beat;
    read_first   <= launch_first;
    read_last    <= launch_last;
    read_buffer  <= launch_buffer;
  end

  assign read_pixels = {odd_read_data, even_read_data};

  fme_transposer u_transposer (
    .clock       (clock),
    .test_enable (test_enable),
    .write       (read_valid && (read_kind == KIND_FILL)),
    .size_32     (read_size_32),
    .lower_half  (read_lower),
    .right_half  (read_half),
    .pixels      (read_ram ? read_pixels[127:64] : read_pixels[63:0]),
    .beat_select (read_select),
    .beat_data   (transposed_pixels)
  );

  assign copy_valid[0] = read_valid && (read_kind == KIND_STRAIGHT);
  assign copy_valid[1] = read_valid && (read_kind == KIND_DRAIN);
  assign copy_first    = {2{read_first}};
  assign copy_last     = {2{read_last}};
  assign copy_buffer   = {2{read_buffer}};
  assign copy_data[0]  = read_pixels;
  assign copy_data[1]  = transposed_pixels;

endmodule
