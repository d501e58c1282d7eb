// ============================================================================
// fme_tb_search.sv   Integer-search model: cost, pixel and sv_ links
// ============================================================================

module fme_tb_search (
  input  logic         clk,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [127:0] pix_data,
  output logic [2:0]   pix_dest,
  output logic         pix_last,

  input  logic         sv_valid,
  output logic         sv_ready,
  input  logic [31:0]  sv_data,

  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [127:0] cost_data,
  output logic         cost_last
);

  import fme_tb_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================

  int          sv_count;
  int          sv_total;
  logic [31:0] sv_received [MAX_CUS];
  int          headers_taken;
  longint      header_edge [MAX_CTUS];
  int          cost_taken;
  int          pix_taken;
  int          pix_expected;

  int unsigned pix_random;
  int unsigned cost_random;
  int unsigned sv_random;

  bit          sv_waiting;
  logic [31:0] sv_waiting_data;

  initial begin
    pix_valid       = 1'b0;
    pix_data        = '0;
    pix_dest        = 3'd0;
    pix_last        = 1'b0;
    sv_ready        = 1'b0;
    cost_valid      = 1'b0;
    cost_data       = '0;
    cost_last       = 1'b0;
    sv_count        = 0;
    sv_total        = 0;
    headers_taken   = 0;
    cost_taken      = 0;
    pix_taken       = 0;
    pix_expected    = 0;
    pix_random      = 32'h1F2E_3D4C;
    cost_random     = 32'h5B6A_7988;
    sv_random       = 32'h0C1D_2E3F;
    sv_waiting      = 1'b0;
    sv_waiting_data = '0;
    foreach (header_edge[ctu])
      header_edge[ctu] = -1;
  end

  task automatic start_pass();
    sv_count      = 0;
    headers_taken = 0;
    cost_taken    = 0;
    pix_taken     = 0;
    pix_expected  = 0;
    sv_waiting    = 1'b0;
    foreach (header_edge[ctu])
      header_edge[ctu] = -1;
  endtask

  task automatic drive_point();
    @(posedge clk);
    #(skew_ns);
  endtask

  // Payloads are scrambled while valid is low, since the design must not use them.
  task automatic cost_idle();
    cost_valid = 1'b0;
    cost_data  = ~cost_data;
    cost_last  = ~cost_last;
  endtask

  task automatic pix_idle();
    pix_valid = 1'b0;
    pix_data  = ~pix_data;
    pix_dest  = ~pix_dest;
    pix_last  = ~pix_last;
  endtask

  // ==========================================================================
  // Start-vector sink
  // ==========================================================================

  always begin
    @(posedge clk);
    if (sinks_armed) begin
      if (!hold_checks_off && sv_waiting && !(sv_valid && sv_data === sv_waiting_data))
        error($sformatf("sv_ beat %08h withdrawn or changed to valid %0b data %08h before it was taken",
                        sv_waiting_data, sv_valid, sv_data));
      if (sv_valid && sv_ready) begin
        if (sv_count >= sv_lines)
          error($sformatf("unexpected sv_ beat %08h after the last one", sv_data));
        else begin
          if (sv_data !== sv_expected[sv_count])
            error($sformatf("sv_ beat %0d: expected %08h, received %08h", sv_count, sv_expected[sv_count], sv_data));
          sv_received[sv_count] = sv_data;
        end
        sv_count++;
        sv_total++;
        progress_cycle = cycle;
      end
      sv_waiting      = sv_valid && !sv_ready;
      sv_waiting_data = sv_data;
    end
    else
      sv_waiting = 1'b0;

    #(skew_ns);
    if (!sv_on_demand)
      sv_ready = jitter ? (random_range(sv_random, 0, 3) != 0) : 1'b1;
  end

  // The handshake is sampled here, not through sv_count, because the sink may
  // count the beat only after this process has woken on the same edge. sv_ready
  // would then stay high for another cycle and could take the next CU's beat.
  task automatic take_sv(input int serial, output bit taken);
    if (sv_count != serial)
      error($sformatf("%0d sv_ beats taken before CU %0d of the case asked for its own", sv_count, serial));
    pix_idle();
    sv_ready = 1'b1;
    taken    = 1'b0;
    while (!taken) begin
      @(posedge clk);
      if (sv_valid && sv_ready)
        taken = 1'b1;
      else if (stream_abort)
        break;
    end
    #(skew_ns);
    sv_ready = 1'b0;
  endtask

  // ==========================================================================
  // Cost link
  // ==========================================================================

  task automatic send_cost(input logic [128:0] beat, output bit taken);
    if (jitter && random_range(cost_random, 0, 3) == 0) begin
      cost_idle();
      repeat (random_range(cost_random, 1, 4))
        drive_point();
    end
    cost_valid = 1'b1;
    cost_data  = beat[127:0];
    cost_last  = beat[128];
    taken      = 1'b0;
    while (!taken) begin
      @(posedge clk);
      if (cost_valid && cost_ready) begin
        taken = 1'b1;
        cost_taken++;
        progress_cycle = cycle;
      end
      else if (stream_abort)
        break;
    end
    #(skew_ns);
    if (!taken)
      cost_idle();
  endtask

  // Called at a drive point; returns with valid low. The header waits while
  // header_hold is set, and the pixel link goes on without it.
  task automatic send_cost_header(input int ctu, output bit taken);
    while (header_hold && !stream_abort)
      drive_point();
    send_cost(cost_memory[header_beat[ctu]], taken);
    cost_idle();
    if (taken) begin
      header_edge[ctu] = cycle;
      headers_taken++;
    end
  endtask

  task automatic send_cost_body(input int ctu, output bit taken);
    taken = 1'b1;
    for (int beat = header_beat[ctu] + 1; beat < end_beat[ctu] && taken; beat++)
      send_cost(cost_memory[beat], taken);
    cost_idle();
  endtask

  // ==========================================================================
  // Pixel link
  // ==========================================================================

  // A refill of CTU n must wait for the header of CTU n.
  task automatic send_pix(input logic [127:0] data, input int dest, input bit last, input int refill_ctu,
                          output bit taken);
    if (jitter && random_range(pix_random, 0, 3) == 0) begin
      pix_idle();
      repeat (random_range(pix_random, 1, 4))
        drive_point();
    end
    pix_valid = 1'b1;
    pix_data  = data;
    pix_dest  = 3'(dest);
    pix_last  = last;
    taken     = 1'b0;
    while (!taken) begin
      @(posedge clk);
      if (pix_valid && pix_ready) begin
        taken = 1'b1;
        pix_taken++;
        progress_cycle = cycle;
        if (dest < 4)
          fme_mem_log_pkg::window_beat(data, dest);
        else if (header_edge[refill_ctu] < 0 || header_edge[refill_ctu] >= cycle)
          error($sformatf("refill beat of CTU %0d taken on edge %0d, its header on edge %0d",
                          refill_ctu, cycle, header_edge[refill_ctu]));
      end
      else if (stream_abort)
        break;
    end
    #(skew_ns);
    if (!taken)
      pix_idle();
  endtask

  task automatic send_refill(input int ctu, input int quadrant, output bit taken);
    logic [127:0] data;
    int           remaining;
    remaining = 0;
    for (int cu = 5 * quadrant + 1; cu < 5 * quadrant + 5; cu++)
      if (ctu_mask[ctu][cu])
        remaining = remaining + 16;
    pix_expected = pix_expected + remaining;
    taken = 1'b1;
    for (int cu = 5 * quadrant + 1; cu < 5 * quadrant + 5 && taken; cu++) begin
      if (!ctu_mask[ctu][cu])
        continue;
      for (int row = 0; row < 16 && taken; row++) begin
        for (int column = 0; column < 16; column++)
          data[8 * column +: 8] = cur_pixel(ctu_x[ctu] + cu_left(cu) + column, ctu_y[ctu] + cu_top(cu) + row);
        remaining--;
        send_pix(data, 4, remaining == 0, ctu, taken);
      end
    end
  endtask

  // Windows are cut around the vector that the engine named on sv_.
  task automatic send_window(input int ctu, input int cu, input int shape, input int pu,
                             input logic [31:0] choice, output bit taken);
    int           index;
    logic [31:0]  vector;
    int           vector_x;
    int           vector_y;
    int           box_x;
    int           box_y;
    int           box_width;
    int           box_height;
    int           origin_x;
    int           origin_y;
    int           row_length;
    int           pixels;
    int           beats;
    int           serial;
    logic [127:0] data;

    index    = int'(choice[3 * (2 * shape + pu) +: 3]);
    vector   = cu_vector[ctu][cu][index];
    vector_x = int'($signed(vector[15:0])) >>> 2;
    vector_y = int'($signed(vector[31:16])) >>> 2;
    pu_box(cu_size(cu), shape, pu, box_x, box_y, box_width, box_height);
    origin_x   = ctu_x[ctu] + cu_left(cu) + box_x + vector_x - 4;
    origin_y   = ctu_y[ctu] + cu_top(cu) + box_y + vector_y - 4;
    row_length = (shape < 2) ? box_width + 8 : box_height + 8;
    pixels     = (box_width + 8) * (box_height + 8);
    beats      = pixels / 16;
    pix_expected = pix_expected + beats;

    taken = 1'b1;
    for (int beat = 0; beat < beats && taken; beat++) begin
      for (int lane = 0; lane < 16; lane++) begin
        serial = 16 * beat + lane;
        if (shape < 2)
          data[8 * lane +: 8] = ref_pixel(origin_x + serial % row_length, origin_y + serial / row_length);
        else
          data[8 * lane +: 8] = ref_pixel(origin_x + serial / row_length, origin_y + serial % row_length);
      end
      send_pix(data, shape, beat == beats - 1, -1, taken);
    end
  endtask

  // Refills of the next CTU follow the windows of each finished quadrant.
  task automatic run_pixels();
    bit taken;
    int serial;
    int next_quadrant;

    taken = 1'b1;
    for (int quadrant = 0; quadrant < 4 && taken; quadrant++)
      if (quadrant_present(0, quadrant))
        send_refill(0, quadrant, taken);

    for (int ctu = 0; ctu < ctu_count && taken; ctu++) begin
      next_quadrant = 0;
      for (int cu = 0; cu < 20 && taken; cu++) begin
        if (!ctu_mask[ctu][cu])
          continue;

        serial = cu_sequence(ctu, cu);
        if (sv_on_demand)
          take_sv(serial, taken);
        else if (sv_count <= serial) begin
          pix_idle();
          while (sv_count <= serial && !stream_abort)
            @(posedge clk);
          #(skew_ns);
          if (stream_abort) begin
            taken = 1'b0;
            break;
          end
        end

        for (int shape = 0; shape < 4 && taken; shape++)
          for (int pu = 0; pu < 2 && taken; pu++)
            send_window(ctu, cu, shape, pu, sv_received[serial], taken);

        if (last_in_quadrant(ctu, cu) && ctu + 1 < ctu_count) begin
          while (next_quadrant < 4 && taken
                 && (next_quadrant <= cu / 5 || !quadrant_present(ctu, next_quadrant))) begin
            if (quadrant_present(ctu + 1, next_quadrant))
              send_refill(ctu + 1, next_quadrant, taken);
            next_quadrant++;
          end
        end
      end
    end
    pix_idle();
  endtask

endmodule
