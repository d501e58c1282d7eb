// ============================================================================
// fme_pixel_hub.sv   Pixel link, credits and instance buses
// ============================================================================

module fme_pixel_hub (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 pix_valid,
  output logic                 pix_ready,
  input  logic [127:0]         pix_data,
  input  logic [2:0]           pix_dest,
  input  logic                 pix_last,

  input  logic                 refill_allowed,
  output logic                 refill_accept,
  output logic                 refill_last,
  output logic [127:0]         input_data,

  output logic [1:0]           pair_can_start,
  input  logic [1:0]           pair_start,
  input  logic [3:0]           copy_sequence,
  input  logic [1:0]           pair_claim,
  input  logic [1:0]           copy_valid,
  input  logic [1:0]           copy_first,
  input  logic [1:0]           copy_last,
  input  logic [1:0]           copy_buffer,
  input  logic [1:0][127:0]    copy_data,

  output logic [3:0][3:0]      window_done,
  output logic [1:0][3:0]      copy_done,

  input  logic [3:0]           job_valid,
  input  logic [3:0]           job_last,
  input  logic [3:0][63:0]     job_data,

  output logic [3:0]           part_rst_n,
  output logic [3:0]           part_wr_valid,
  output logic [3:0]           part_wr_kind,
  output logic [3:0]           part_wr_first,
  output logic [3:0]           part_wr_buf,
  output logic [3:0][127:0]    part_wr_data,
  output logic [3:0]           part_job_valid,
  output logic [3:0][63:0]     part_job_data,
  output logic [3:0]           part_job_last,
  input  logic [3:0]           part_out_valid,
  input  logic [3:0][95:0]     part_out_data,
  input  logic [3:0]           part_buf_free,
  input  logic [3:0]           part_buf_busy,

  output logic [3:0]           result_valid,
  output logic [3:0][95:0]     result_data,
  output logic [3:0]           instance_busy
);

  // ==========================================================================
  // Link state
  // ==========================================================================

  logic            pix_taken;
  logic            window_taken;
  logic [1:0]      window_instance;
  logic            in_unit;
  logic [3:0]      second_pu;
  logic [3:0][3:0] window_seq;
  logic [3:0][3:0] allocated;
  logic [3:0][1:0] credit;
  logic [3:0]      buffer_free;
  logic            ready_q;

  assign pix_taken       = pix_valid && pix_ready;
  assign window_taken    = pix_taken && !pix_dest[2];
  assign window_instance = pix_dest[1:0];
  assign refill_accept   = pix_taken && (pix_dest == 3'd4);
  assign refill_last     = pix_last;

  logic       taken_cu_first;
  logic       taken_cu_last;
  logic [3:0] seq_parity;

  for (genvar index = 0; index < 4; index++) begin : g_parity
    assign seq_parity[index] = window_seq[index][0];
  end

  assign taken_cu_first = !in_unit && !second_pu[window_instance];
  assign taken_cu_last  = pix_last && second_pu[window_instance];

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      in_unit    <= 1'b0;
      second_pu  <= 4'd0;
      window_seq <= '0;
    end
    else if (pix_taken) begin
      in_unit <= !pix_last;
      if (window_taken && pix_last) begin
        second_pu[window_instance] <= !second_pu[window_instance];
        if (second_pu[window_instance])
          window_seq[window_instance] <= window_seq[window_instance] + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Buffer credits
  // ==========================================================================

  logic [3:0] allocate;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      allocate[index] = 1'b0;
      if (window_taken && (window_instance == 2'(index)) && taken_cu_first &&
          (allocated[index] == window_seq[index]))
        allocate[index] = 1'b1;
      if (pair_start[index / 2] && (allocated[index] == copy_sequence))
        allocate[index] = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      allocated <= '0;
      credit    <= {4{2'd2}};
    end
    else begin
      for (int index = 0; index < 4; index++) begin
        allocated[index] <= allocated[index] + 4'(allocate[index]);
        credit[index]    <= credit[index] - 2'(allocate[index]) + 2'(buffer_free[index]);
      end
    end
  end

  logic [3:0] copy_can;

  always_comb begin
    for (int index = 0; index < 4; index++)
      copy_can[index] = (allocated[index] != copy_sequence) || (credit[index] != 2'd0);
  end

  assign pair_can_start = {copy_can[3] && copy_can[2], copy_can[1] && copy_can[0]};

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Ready is a flip-flop, so it is set for the beat that will be on the link
  // in the next cycle. That beat is known when the link holds a beat that is
  // not taken, when a unit continues, and after the last beat of a window
  // when the fixed order of units names the next window. After the last
  // window of instance 3 and after a refill the next beat waits one cycle.
  logic       next_known;
  logic       next_first;
  logic [2:0] next_dest;
  logic       next_can;

  always_comb begin
    next_known = 1'b0;
    next_first = 1'b0;
    next_dest  = pix_dest;
    if (pix_taken) begin
      if (!pix_last) begin
        next_known = 1'b1;
      end
      else if (window_taken && !second_pu[window_instance]) begin
        next_known = 1'b1;
        next_first = 1'b1;
      end
      else if (window_taken && (window_instance != 2'd3)) begin
        next_known = 1'b1;
        next_first = 1'b1;
        next_dest  = {1'b0, window_instance + 2'd1};
      end
    end
    else if (pix_valid) begin
      next_known = 1'b1;
      next_first = !in_unit;
    end

    next_can = 1'b1;
    if (!next_dest[2]) begin
      if (pair_claim[next_dest[1]])
        next_can = 1'b0;
      if (next_first && !second_pu[next_dest[1:0]] &&
          (allocated[next_dest[1:0]] == window_seq[next_dest[1:0]]) && (credit[next_dest[1:0]] == 2'd0))
        next_can = 1'b0;
    end
    else if (next_dest == 3'd4) begin
      next_can = refill_allowed;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      ready_q <= 1'b0;
    else
      ready_q <= next_known && next_can;
  end

  assign pix_ready = ready_q && reset_n;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         input_window;
  logic [1:0]   input_instance;
  logic         input_first;
  logic         input_cu_last;
  logic         input_buffer;
  logic [127:0] input_data_q;

  always_ff @(posedge clock) begin
    if (!reset_n)
      input_window <= 1'b0;
    else
      input_window <= window_taken;
  end

  always_ff @(posedge clock) begin
    input_instance <= window_instance;
    input_first    <= !in_unit && !second_pu[window_instance];
    input_cu_last  <= taken_cu_last;
    input_buffer   <= seq_parity[window_instance];
    input_data_q   <= pix_data;
  end

  assign input_data = input_data_q;

  // ==========================================================================
  // Steering register
  // ==========================================================================

  logic [3:0]        steer_valid;
  logic [3:0]        steer_kind;
  logic [3:0]        steer_first;
  logic [3:0]        steer_buffer;
  logic [1:0][127:0] steer_data;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      steer_valid <= 4'd0;
      window_done <= '0;
      copy_done   <= '0;
    end
    else begin
      for (int index = 0; index < 4; index++) begin
        steer_valid[index] <= (input_window && (input_instance == 2'(index))) || copy_valid[index / 2];
        if (input_window && (input_instance == 2'(index)) && input_cu_last)
          window_done[index] <= window_done[index] + 4'd1;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (copy_valid[pair] && copy_last[pair])
          copy_done[pair] <= copy_done[pair] + 4'd1;
      end
    end
  end

  // A copy beat and a window beat never meet on one pair, because ready
  // was withheld for the window beat.
  always_ff @(posedge clock) begin
    for (int index = 0; index < 4; index++) begin
      if (copy_valid[index / 2]) begin
        steer_kind[index]   <= 1'b1;
        steer_first[index]  <= copy_first[index / 2];
        steer_buffer[index] <= copy_buffer[index / 2];
      end
      else begin
        steer_kind[index]   <= 1'b0;
        steer_first[index]  <= input_first;
        steer_buffer[index] <= input_buffer;
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (copy_valid[pair])
        steer_data[pair] <= copy_data[pair];
      else
        steer_data[pair] <= input_data_q;
    end
  end

  // ==========================================================================
  // Bus stations
  // ==========================================================================

  // The partition reset runs through the stations as a data bit, so it
  // reaches every instance on the same edge as the buses.
  for (genvar index = 0; index < 4; index++) begin : g_leg
    logic [1:0]   near_control;
    logic [196:0] near_data;
    logic [1:0]   far_control;
    logic [196:0] far_data;
    logic [2:0]   return_control;
    logic [95:0]  return_data;

    fme_bus_station #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (197)
    ) u_station_1 (
      .clock       (clock),
      .reset_n     (reset_n),
      .control_in  ({job_valid[index], steer_valid[index]}),
      .data_in     ({reset_n, job_last[index], job_data[index], steer_kind[index], steer_first[index],
                     steer_buffer[index], steer_data[index / 2]}),
      .control_out (near_control),
      .data_out    (near_data)
    );

    fme_bus_station #(
      .CONTROL_WIDTH (2),
      .DATA_WIDTH    (197)
    ) u_station_2 (
      .clock       (clock),
      .reset_n     (!near_data[196]),
      .control_in  (near_control),
      .data_in     (near_data),
      .control_out (far_control),
      .data_out    (far_data)
    );

    assign part_wr_valid[index]  = far_control[0];
    assign part_job_valid[index] = far_control[1];
    assign part_wr_data[index]   = far_data[127:0];
    assign part_wr_buf[index]    = far_data[128];
    assign part_wr_first[index]  = far_data[129];
    assign part_wr_kind[index]   = far_data[130];
    assign part_job_data[index]  = far_data[194:131];
    assign part_job_last[index]  = far_data[195];
    assign part_rst_n[index]     = far_data[196];

    fme_bus_station #(
      .CONTROL_WIDTH (3),
      .DATA_WIDTH    (96)
    ) u_return (
      .clock       (clock),
      .reset_n     (reset_n),
      .control_in  ({part_buf_busy[index], part_buf_free[index], part_out_valid[index]}),
      .data_in     (part_out_data[index]),
      .control_out (return_control),
      .data_out    (return_data)
    );

    assign result_data[index] = ~return_data;

    assign result_valid[index]  = return_control[0];
    assign buffer_free[index]   = return_control[1];
    assign instance_busy[index] = return_control[2];
  end

endmodule
