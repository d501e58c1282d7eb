// ============================================================================
// fme_transposer.sv   8x16 transposer for the vertical shapes
// ============================================================================

module fme_transposer (
  input  logic         clock,
  input  logic         test_enable,
  input  logic         write,
  input  logic         size_32,
  input  logic         lower_half,
  input  logic         right_half,
  input  logic [63:0]  pixels,
  input  logic [7:0]   beat_select,
  output logic [127:0] beat_data
);

  // Each beat is a 16-pixel shift register that takes one pixel per row, so
  // no row decode is needed. A 16x16 CU shifts all eight beats, beat b taking
  // column b. A 32x32 CU fills from half a group (four columns) and 32 rows:
  // even beats take rows 0 to 15 and odd beats rows 16 to 31, so beat b is
  // column b/2 of one half of the transposed row.
  logic [7:0][127:0] storage;
  logic [1:0]        shift;
  logic [1:0]        shift_clock;

  assign shift[0] = write && (!size_32 || !lower_half);
  assign shift[1] = write && (!size_32 || lower_half);

  for (genvar parity = 0; parity < 2; parity++) begin : g_gate
    fme_clock_gate u_gate (
      .clock       (clock),
      .enable      (shift[parity]),
      .test_enable (test_enable),
      .gated_clock (shift_clock[parity])
    );
  end

  for (genvar column = 0; column < 8; column++) begin : g_column
    logic [7:0] pixel;

    assign pixel = size_32 ? pixels[8 * (4 * int'(right_half) + column / 2) +: 8] : pixels[8 * column +: 8];

    logic [127:0] column_q;

    always_ff @(posedge shift_clock[column % 2])
      column_q <= {pixel, column_q[127:8]};

    assign storage[column] = column_q;
  end

  always_comb begin
    beat_data = 128'd0;
    for (int column = 0; column < 8; column++) begin
      if (beat_select[column])
        beat_data = beat_data | storage[column];
    end
  end

endmodule
