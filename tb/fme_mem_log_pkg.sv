// ============================================================================
// fme_mem_log_pkg.sv   Memory access log for the top-level testbench
// ============================================================================

package fme_mem_log_pkg;

  // ==========================================================================
  // State
  // ==========================================================================

  // A write more than this many edges after acceptance is not looked for.
  localparam int HORIZON = 24;

  typedef struct {
    logic [63:0] low;
    logic [63:0] high;
    longint      accept_edge;
    int          dest;
    int          candidates;
    int          latency;
    logic [31:0] latencies;
  } window_beat_t;

  longint       edge_count;
  window_beat_t pending [$];
  logic [63:0]  edge_writes [$];
  longint       read_edges [$];

  longint       regfile_write_count;
  longint       regfile_read_count;
  longint       ram_write_count;
  int           latency_min [4];
  int           latency_max [4];
  int           beats_timed [4];
  int           beats_ambiguous [4];
  int           beats_unwritten [4];
  logic [31:0]  ambiguous_latencies [4][$];

  function automatic void clear();
    edge_count          = 0;
    regfile_write_count = 0;
    regfile_read_count  = 0;
    ram_write_count     = 0;
    pending.delete();
    edge_writes.delete();
    read_edges.delete();
    for (int dest = 0; dest < 4; dest++) begin
      latency_min[dest]     = 1000000;
      latency_max[dest]     = -1;
      beats_timed[dest]     = 0;
      beats_ambiguous[dest] = 0;
      beats_unwritten[dest] = 0;
      ambiguous_latencies[dest].delete();
    end
  endfunction

  // ==========================================================================
  // Window beats accepted at pix_
  // ==========================================================================

  function automatic void window_beat(input logic [127:0] data, input int dest);
    window_beat_t beat;
    beat.low         = data[63:0];
    beat.high        = data[127:64];
    beat.accept_edge = edge_count;
    beat.dest        = dest;
    beat.candidates  = 0;
    beat.latency     = -1;
    beat.latencies   = '0;
    pending.push_back(beat);
  endfunction

  function automatic void drop_pending();
    pending.delete();
  endfunction

  function automatic bit written_now(input logic [63:0] data);
    foreach (edge_writes[index])
      if (edge_writes[index] === data)
        return 1;
    return 0;
  endfunction

  function automatic void retire(input window_beat_t beat);
    if (beat.candidates == 0)
      beats_unwritten[beat.dest]++;
    else if (beat.candidates > 1) begin
      beats_ambiguous[beat.dest]++;
      ambiguous_latencies[beat.dest].push_back(beat.latencies);
    end
    else begin
      beats_timed[beat.dest]++;
      if (beat.latency < latency_min[beat.dest])
        latency_min[beat.dest] = beat.latency;
      if (beat.latency > latency_max[beat.dest])
        latency_max[beat.dest] = beat.latency;
    end
  endfunction

  // Called by the testbench before each clk edge. A beat is timed by the
  // edges on which both of its halves were written. Pictures repeat 8-pixel
  // groups, so a beat with more than one such edge is left out as ambiguous.
  function automatic void next_edge(input longint edge_number);
    if (edge_writes.size() > 0) begin
      foreach (pending[index]) begin
        if (edge_count > pending[index].accept_edge && written_now(pending[index].low)
            && written_now(pending[index].high)) begin
          pending[index].candidates++;
          pending[index].latency = int'(edge_count - pending[index].accept_edge);
          pending[index].latencies[pending[index].latency] = 1'b1;
        end
      end
    end
    edge_writes.delete();
    while (pending.size() > 0 && pending[0].accept_edge + HORIZON < edge_number)
      retire(pending.pop_front());
    edge_count = edge_number;
  endfunction

  function automatic void retire_all();
    while (pending.size() > 0)
      retire(pending.pop_front());
  endfunction

  // ==========================================================================
  // Calls from the memory models
  // ==========================================================================

  function automatic void regfile_write(input realtime t, input logic [6:0] address, input logic [63:0] data);
    regfile_write_count++;
    edge_writes.push_back(data);
  endfunction

  function automatic void regfile_read(input realtime t, input logic [6:0] address);
    regfile_read_count++;
    if (read_edges.size() == 0 || read_edges[read_edges.size() - 1] != edge_count)
      read_edges.push_back(edge_count);
    if (read_edges.size() > 8)
      void'(read_edges.pop_front());
  endfunction

  function automatic void ram_write(input realtime t, input logic [7:0] address, input logic [127:0] data);
    ram_write_count++;
  endfunction

  // Last read strictly before the given edge, or -1.
  function automatic longint last_read_before(input longint edge_number);
    for (int index = read_edges.size() - 1; index >= 0; index--)
      if (read_edges[index] < edge_number)
        return read_edges[index];
    return -1;
  endfunction

endpackage
