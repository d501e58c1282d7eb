// ============================================================================
// fme_tb_decision.sv   Mode-decision model: result sink, neighbour source
// ============================================================================

module fme_tb_decision (
  input  logic         clk,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,

  output logic         nbr_valid,
  input  logic         nbr_ready,
  output logic [63:0]  nbr_data,
  output logic         nbr_last
);

  import fme_tb_pkg::*;

  // ==========================================================================
  // State
  // ==========================================================================

  int           ready_mode;
  int           long_stall_after;
  int           long_stall_cycles;

  int           res_count;
  int           res_total;
  longint       res_edge         [MAX_CUS];
  longint       res_latency      [MAX_CUS];
  longint       res_total_edges  [$];
  longint       stall_cycles;
  int           nbr_taken;

  bit           res_waiting;
  logic [127:0] res_waiting_data;
  bit           res_previous_valid;
  bit           res_previous_taken;
  int           stall_left;
  bit           long_stall_done;
  int unsigned  res_random;
  int unsigned  nbr_random;

  initial begin
    res_ready          = 1'b0;
    nbr_valid          = 1'b0;
    nbr_data           = '0;
    nbr_last           = 1'b0;
    ready_mode         = READY_ALWAYS;
    long_stall_after   = 0;
    long_stall_cycles  = 0;
    res_count          = 0;
    res_total          = 0;
    stall_cycles       = 0;
    nbr_taken          = 0;
    res_waiting        = 1'b0;
    res_waiting_data   = '0;
    res_previous_valid = 1'b0;
    res_previous_taken = 1'b0;
    stall_left         = 0;
    long_stall_done    = 1'b0;
    res_random         = 32'h7A5C_3E11;
    nbr_random         = 32'h2468_ACE1;
  end

  task automatic start_pass();
    res_count          = 0;
    nbr_taken          = 0;
    res_waiting        = 1'b0;
    res_previous_valid = 1'b0;
    res_previous_taken = 1'b0;
  endtask

  // ==========================================================================
  // Result sink
  // ==========================================================================

  always begin
    longint appear_edge;
    longint read_edge;

    @(posedge clk);
    if (sinks_armed) begin
      if (!hold_checks_off && res_waiting && !(res_valid && res_data === res_waiting_data))
        error($sformatf("res_ beat %032h withdrawn or changed to valid %0b data %032h before it was taken",
                        res_waiting_data, res_valid, res_data));

      // a result is new when the previous cycle held none or gave its own away
      if (res_valid && (!res_previous_valid || res_previous_taken) && res_count < MAX_CUS) begin
        appear_edge = cycle - 1;
        read_edge   = fme_mem_log_pkg::last_read_before(appear_edge);
        res_latency[res_count] = (read_edge < 0) ? -1 : appear_edge - read_edge;
      end

      if (res_valid && !res_ready)
        stall_cycles++;

      if (res_valid && res_ready) begin
        if (res_count >= res_lines)
          error($sformatf("unexpected result %032h after the last one", res_data));
        else begin
          if (res_data !== res_expected[res_count])
            error($sformatf("result %0d (CU %0d): expected %032h, received %032h",
                            res_count, res_expected[res_count][4:0], res_expected[res_count], res_data));
          res_edge[res_count] = cycle;
        end
        res_count++;
        res_total++;
        res_total_edges.push_back(cycle);
        progress_cycle = cycle;
      end

      res_waiting        = res_valid && !res_ready;
      res_waiting_data   = res_data;
      res_previous_valid = res_valid;
      res_previous_taken = res_valid && res_ready;
    end
    else begin
      res_waiting        = 1'b0;
      res_previous_valid = 1'b0;
      res_previous_taken = 1'b0;
    end

    #(skew_ns);
    case (ready_mode)
      READY_STALL: begin
        if (!long_stall_done && res_count >= long_stall_after) begin
          long_stall_done = 1'b1;
          stall_left      = long_stall_cycles;
        end
        else if (stall_left == 0 && random_range(res_random, 0, 7) == 0)
          stall_left = random_range(res_random, 1, 4);
        if (stall_left > 0) begin
          res_ready = 1'b0;
          stall_left--;
        end
        else
          res_ready = 1'b1;
      end
      READY_JITTER:
        res_ready = random_range(res_random, 0, 3) != 0;
      default:
        res_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Neighbour source
  // ==========================================================================

  task automatic nbr_idle();
    nbr_valid = 1'b0;
    nbr_data  = ~nbr_data;
    nbr_last  = ~nbr_last;
  endtask

  // Called at a drive point; beats stand for the CTU row above.
  task automatic run_nbr();
    bit taken;
    taken = 1'b1;
    for (int beat = 0; beat < nbr_lines && taken; beat++) begin
      if (jitter && random_range(nbr_random, 0, 3) == 0) begin
        nbr_idle();
        repeat (random_range(nbr_random, 1, 4)) begin
          @(posedge clk);
          #(skew_ns);
        end
      end
      nbr_valid = 1'b1;
      nbr_data  = nbr_memory[beat][63:0];
      nbr_last  = nbr_memory[beat][64];
      taken     = 1'b0;
      while (!taken) begin
        @(posedge clk);
        if (nbr_valid && nbr_ready) begin
          taken = 1'b1;
          nbr_taken++;
          progress_cycle = cycle;
        end
        else if (stream_abort)
          break;
      end
      #(skew_ns);
    end
    nbr_idle();
  endtask

endmodule
