// ============================================================================
// fme_tb_pkg.sv   Case data and run state of the testbench
// ============================================================================

package fme_tb_pkg;

  // ==========================================================================
  // Sizes and registers
  // ==========================================================================

  localparam int MAX_CTUS       = 5;
  localparam int MAX_PIXELS     = 131072;
  localparam int MAX_CUS        = 20 * MAX_CTUS;
  localparam int MAX_COST_BEATS = 553 * MAX_CTUS;
  localparam int MAX_NBR_BEATS  = 6 * MAX_CTUS;
  localparam int META_WORDS     = 8 + 4 * MAX_CTUS;

  localparam logic [7:0]  REG_LAMBDA      = 8'h00;
  localparam logic [7:0]  REG_CONTROL     = 8'h04;
  localparam logic [7:0]  REG_CU_COUNT    = 8'h08;
  localparam logic [7:0]  REG_CTU_COUNT   = 8'h0C;
  localparam logic [7:0]  REG_STALL_COUNT = 8'h10;
  localparam logic [7:0]  REG_STATUS      = 8'h14;
  localparam logic [7:0]  REG_ID          = 8'h18;

  localparam logic [31:0] RESET_LAMBDA    = 32'h0000_0010;
  localparam logic [31:0] RESET_CONTROL   = 32'h0000_051F;
  localparam logic [31:0] ID_VALUE        = 32'h464D_4531;

  localparam logic [1:0]  RESP_OKAY       = 2'b00;
  localparam logic [1:0]  RESP_SLVERR     = 2'b10;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  realtime period_ns;
  realtime skew_ns;
  string   test_name;
  string   case_name;
  bit      jitter;
  bit      sv_on_demand;
  int      max_errors;

  // res_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_STALL  = 1;
  localparam int READY_JITTER = 2;

  // core reset handling
  bit      stream_abort;
  bit      hold_checks_off;
  bit      sinks_armed;
  bit      header_hold;

  longint  cycle;
  longint  progress_cycle;

  // ==========================================================================
  // Case data
  // ==========================================================================

  int           ctu_count;
  int           picture_width;
  int           picture_height;
  int           cost_lines;
  int           nbr_lines;
  int           sv_lines;
  int           res_lines;

  logic [31:0]  meta         [META_WORDS];
  logic [7:0]   ref_picture  [MAX_PIXELS];
  logic [7:0]   cur_picture  [MAX_PIXELS];
  logic [128:0] cost_memory  [MAX_COST_BEATS];
  logic [64:0]  nbr_memory   [MAX_NBR_BEATS];
  logic [31:0]  sv_expected  [MAX_CUS];
  logic [127:0] res_expected [MAX_CUS];

  int           ctu_x        [MAX_CTUS];
  int           ctu_y        [MAX_CTUS];
  logic [31:0]  ctu_lambda   [MAX_CTUS];
  logic [31:0]  ctu_control  [MAX_CTUS];
  logic [19:0]  ctu_mask     [MAX_CTUS];
  int           header_beat  [MAX_CTUS];
  int           end_beat     [MAX_CTUS];
  int           first_cu     [MAX_CTUS + 1];
  logic [31:0]  cu_vector    [MAX_CTUS][20][8];

  // ==========================================================================
  // Errors
  // ==========================================================================

  int error_count;

  function automatic void error(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= max_errors) begin
      $display("stopped after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, so that every run repeats whatever seeds the simulator uses
  function automatic int unsigned random_next(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    int unsigned value;
    value = random_next(state);
    return low + int'(value % int'(high - low + 1));
  endfunction

  // ==========================================================================
  // CTU geometry
  // ==========================================================================

  function automatic int cu_size(input int cu);
    return (cu % 5 == 0) ? 32 : 16;
  endfunction

  function automatic int cu_left(input int cu);
    int quadrant = cu / 5;
    int part     = cu % 5;
    return (quadrant % 2) * 32 + ((part == 0) ? 0 : ((part - 1) % 2) * 16);
  endfunction

  function automatic int cu_top(input int cu);
    int quadrant = cu / 5;
    int part     = cu % 5;
    return (quadrant / 2) * 32 + ((part == 0) ? 0 : ((part - 1) / 2) * 16);
  endfunction

  // PU box inside the CU, in the picture's orientation
  function automatic void pu_box(input int size, input int shape, input int pu,
                                 output int x, output int y, output int width, output int height);
    int quarter = size / 4;
    x      = 0;
    y      = 0;
    width  = size;
    height = size;
    case (shape)
      0: begin
        height = (pu != 0) ? size - quarter : quarter;
        y      = (pu != 0) ? quarter : 0;
      end
      1: begin
        height = (pu != 0) ? quarter : size - quarter;
        y      = (pu != 0) ? size - quarter : 0;
      end
      2: begin
        width  = (pu != 0) ? size - quarter : quarter;
        x      = (pu != 0) ? quarter : 0;
      end
      default: begin
        width  = (pu != 0) ? quarter : size - quarter;
        x      = (pu != 0) ? size - quarter : 0;
      end
    endcase
  endfunction

  function automatic bit cu_present(input int ctu, input int cu);
    return ctu_mask[ctu][cu];
  endfunction

  function automatic bit last_in_quadrant(input int ctu, input int cu);
    for (int later = cu + 1; later < 5 * (cu / 5) + 5; later++)
      if (ctu_mask[ctu][later])
        return 0;
    return 1;
  endfunction

  function automatic bit quadrant_present(input int ctu, input int quadrant);
    return ctu_mask[ctu][5 * quadrant +: 5] != 5'd0;
  endfunction

  // position of a CU among the results of the case
  function automatic int cu_sequence(input int ctu, input int cu);
    int count = first_cu[ctu];
    for (int earlier = 0; earlier < cu; earlier++)
      if (ctu_mask[ctu][earlier])
        count++;
    return count;
  endfunction

  function automatic int ctu_of_result(input int index);
    for (int ctu = 0; ctu < ctu_count; ctu++)
      if (index < first_cu[ctu + 1])
        return ctu;
    return ctu_count - 1;
  endfunction

  function automatic logic [7:0] ref_pixel(input int x, input int y);
    if (x < 0 || y < 0 || x >= picture_width || y >= picture_height) begin
      error($sformatf("window pixel (%0d, %0d) outside the picture", x, y));
      return 8'h00;
    end
    return ref_picture[y * picture_width + x];
  endfunction

  function automatic logic [7:0] cur_pixel(input int x, input int y);
    if (x < 0 || y < 0 || x >= picture_width || y >= picture_height) begin
      error($sformatf("CTU pixel (%0d, %0d) outside the picture", x, y));
      return 8'h00;
    end
    return cur_picture[y * picture_width + x];
  endfunction

  // ==========================================================================
  // Case loading
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(input string root, input string name);
    string folder;
    string names [7];
    int    beat;
    int    costs;
    int    serial;
    folder   = {root, "/", name, "/"};
    names    = '{"meta.hex", "ref.hex", "cur.hex", "cost.hex", "nbr.hex", "sv.hex", "res.hex"};
    foreach (names[index]) begin
      if (!file_exists({folder, names[index]})) begin
        error($sformatf("case file %s%s is missing", folder, names[index]));
        return 0;
      end
    end

    foreach (meta[index])
      meta[index] = 32'd0;
    $readmemh({folder, "meta.hex"}, meta);
    ctu_count      = int'(meta[0]);
    picture_width  = int'(meta[1]);
    picture_height = int'(meta[2]);
    cost_lines     = int'(meta[3]);
    nbr_lines      = int'(meta[4]);
    sv_lines       = int'(meta[5]);
    res_lines      = int'(meta[6]);
    if (ctu_count < 1 || ctu_count > MAX_CTUS
        || picture_width < 16 || picture_height < 16
        || picture_width * picture_height > MAX_PIXELS
        || cost_lines < 1 || cost_lines > MAX_COST_BEATS
        || nbr_lines < 0 || nbr_lines > MAX_NBR_BEATS
        || sv_lines < 1 || sv_lines > MAX_CUS
        || res_lines < 1 || res_lines > MAX_CUS) begin
      error($sformatf("case %s: meta.hex out of range", name));
      return 0;
    end

    $readmemh({folder, "ref.hex"},  ref_picture,  0, picture_width * picture_height - 1);
    $readmemh({folder, "cur.hex"},  cur_picture,  0, picture_width * picture_height - 1);
    $readmemh({folder, "cost.hex"}, cost_memory,  0, cost_lines - 1);
    if (nbr_lines > 0)
      $readmemh({folder, "nbr.hex"}, nbr_memory, 0, nbr_lines - 1);
    $readmemh({folder, "sv.hex"},   sv_expected,  0, sv_lines - 1);
    $readmemh({folder, "res.hex"},  res_expected, 0, res_lines - 1);

    // header, vector and cost beats of each CTU
    beat     = 0;
    serial = 0;
    for (int ctu = 0; ctu < ctu_count; ctu++) begin
      ctu_x[ctu]       = int'(meta[8 + 4 * ctu]);
      ctu_y[ctu]       = int'(meta[9 + 4 * ctu]);
      ctu_lambda[ctu]  = meta[10 + 4 * ctu];
      ctu_control[ctu] = meta[11 + 4 * ctu];
      first_cu[ctu]    = serial;
      if (beat >= cost_lines) begin
        error($sformatf("case %s: cost.hex ends before the header of CTU %0d", name, ctu));
        return 0;
      end
      header_beat[ctu] = beat;
      ctu_mask[ctu]    = cost_memory[beat][19:0];
      beat++;
      for (int cu = 0; cu < 20; cu++) begin
        if (!ctu_mask[ctu][cu])
          continue;
        if (beat + 2 > cost_lines) begin
          error($sformatf("case %s: cost.hex ends inside CTU %0d", name, ctu));
          return 0;
        end
        for (int vector = 0; vector < 4; vector++) begin
          cu_vector[ctu][cu][vector]     = cost_memory[beat][32 * vector +: 32];
          cu_vector[ctu][cu][vector + 4] = cost_memory[beat + 1][32 * vector +: 32];
        end
        beat  = beat + 2;
        costs = 0;
        while (beat < cost_lines && !cost_memory[beat][128]) begin
          beat++;
          costs++;
        end
        beat++;
        costs++;
        if (costs != ((cu % 5 == 0) ? 64 : 16)) begin
          error($sformatf("case %s: CU %0d of CTU %0d has %0d cost beats", name, cu, ctu, costs));
          return 0;
        end
        serial++;
      end
      end_beat[ctu] = beat;
    end
    first_cu[ctu_count] = serial;

    if (beat != cost_lines || serial != sv_lines || serial != res_lines || nbr_lines != 6 * ctu_count) begin
      error($sformatf("case %s: %0d cost beats, %0d CUs, %0d sv, %0d res, %0d nbr lines do not agree",
                      name, beat, serial, sv_lines, res_lines, nbr_lines));
      return 0;
    end
    return 1;
  endfunction

endpackage
