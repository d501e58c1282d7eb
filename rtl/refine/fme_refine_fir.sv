// ============================================================================
// fme_refine_fir.sv   One lane of the 8-tap luma filter, carry-save
// ============================================================================

module fme_refine_fir #(
  parameter int INPUT_BITS = 8,
  parameter int WIDTH      = 16,
  parameter int COPIES     = 3
) (
  input  logic [7:0][INPUT_BITS-1:0] taps,
  input  logic [COPIES-1:0][3:1]     select,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int         SLOTS = 18;
  localparam int         TERMS = SLOTS + 1;
  localparam logic [3:0] NONE = 4'hf;

  // Every tap weight of every phase as a sum of shifted samples. A slot is
  // one such sample with a fixed sign and a shift chosen by the phase.
  // Entry: tap [19:17], negative [16], shift of phases 3 to 0 [15:0]
  function automatic logic [19:0] slot_table(input int slot);
    case (slot)
      0:        return {3'd0, 1'b1, NONE, 4'd0, 4'd0, NONE};
      1:        return {3'd1, 1'b0, 4'd0, 4'd2, 4'd2, NONE};
      2:        return {3'd2, 1'b1, 4'd2, 4'd3, 4'd3, NONE};
      3:        return {3'd2, 1'b1, NONE, 4'd1, 4'd1, NONE};
      4:        return {3'd2, 1'b1, 4'd0, 4'd0, NONE, NONE};
      5:        return {3'd3, 1'b0, 4'd4, 4'd5, 4'd6, 4'd6};
      6:        return {3'd3, 1'b1, NONE, NONE, 4'd2, NONE};
      7:        return {3'd3, 1'b1, NONE, NONE, 4'd1, NONE};
      8:        return {3'd3, 1'b0, 4'd0, 4'd3, NONE, NONE};
      9:        return {3'd4, 1'b0, 4'd6, 4'd5, 4'd4, NONE};
      10:       return {3'd4, 1'b0, NONE, 4'd3, 4'd0, NONE};
      11:       return {3'd4, 1'b1, 4'd2, NONE, NONE, NONE};
      12:       return {3'd4, 1'b1, 4'd1, NONE, NONE, NONE};
      13:       return {3'd5, 1'b1, 4'd3, 4'd3, 4'd2, NONE};
      14:       return {3'd5, 1'b1, NONE, 4'd0, 4'd0, NONE};
      15:       return {3'd5, 1'b1, 4'd1, 4'd1, NONE, NONE};
      16:       return {3'd6, 1'b0, 4'd2, 4'd2, 4'd0, NONE};
      default:  return {3'd7, 1'b1, 4'd0, 4'd0, NONE, NONE};
    endcase
  endfunction

  // Negative slots add the inverted sample, and the constant term takes
  // back the all-ones part of each.
  function automatic logic [WIDTH-1:0] correction(input int phase_index);
    longint value;
    logic [19:0] entry;
    value = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry = slot_table(slot);
      if (entry[16] && entry[4*phase_index +: 4] != NONE) begin
        value = value - (((longint'(1) <<< INPUT_BITS) - 1) <<< entry[4*phase_index +: 4]);
      end
    end
    return value[WIDTH-1:0];
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION_0 = correction(0);
  localparam logic [WIDTH-1:0] CORRECTION_1 = correction(1);
  localparam logic [WIDTH-1:0] CORRECTION_2 = correction(2);
  localparam logic [WIDTH-1:0] CORRECTION_3 = correction(3);

  logic [TERMS-1:0][WIDTH-1:0] terms;

  // Phases 0 to 3 one-hot, from the copy of the select that serves the slot
  function automatic logic [3:0] phases(input logic [3:1] copy);
    return {copy, (copy == 3'b000)};
  endfunction

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [19:0]           entry;
      logic [INPUT_BITS-1:0] sample;
      logic [3:0]            phase_on;
      logic [3:0]            shift;
      entry    = slot_table(slot);
      sample   = taps[entry[19:17]];
      phase_on = phases(select[slot * COPIES / SLOTS]);
      if (entry[16]) begin
        sample = ~sample;
      end
      terms[slot] = '0;
      for (int phase = 0; phase < 4; phase++) begin
        shift = entry[4*phase +: 4];
        if (shift != NONE && phase_on[phase]) begin
          terms[slot] = terms[slot] | (WIDTH'(sample) << shift);
        end
      end
    end
    terms[SLOTS] = ({WIDTH{select[COPIES-1] == 3'b000}} & CORRECTION_0)
                 | ({WIDTH{select[COPIES-1][1]}} & CORRECTION_1)
                 | ({WIDTH{select[COPIES-1][2]}} & CORRECTION_2)
                 | ({WIDTH{select[COPIES-1][3]}} & CORRECTION_3);
  end

  fme_refine_compressor #(
    .TERMS (TERMS),
    .WIDTH (WIDTH)
  ) u_tree (
    .terms (terms),
    .sum   (sum),
    .carry (carry)
  );

endmodule
