// ============================================================================
// fme_refine_compressor.sv   Carry-save adder tree of unsigned terms
// ============================================================================

module fme_refine_compressor #(
  parameter int TERMS = 3,
  parameter int WIDTH = 16
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // Terms left after a number of 3:2 levels
  function automatic int terms_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = TERMS;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [TERMS-1:0][WIDTH-1:0] stage [LEVELS+1];

  assign stage[0] = terms;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = terms_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int REST   = COUNT % 3;
    localparam int NEXT   = 2 * GROUPS + REST;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = stage[level][3*group];
      assign b = stage[level][3*group+1];
      assign c = stage[level][3*group+2];
      assign stage[level+1][2*group]   = a ^ b ^ c;
      assign stage[level+1][2*group+1] = {((a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0])), 1'b0};
    end

    for (genvar rest = 0; rest < REST; rest++) begin : g_rest
      assign stage[level+1][2*GROUPS+rest] = stage[level][3*GROUPS+rest];
    end

    for (genvar unused = NEXT; unused < TERMS; unused++) begin : g_unused
      assign stage[level+1][unused] = '0;
    end
  end

  assign sum   = stage[LEVELS][0];
  assign carry = (TERMS > 1) ? stage[LEVELS][1] : '0;

endmodule
