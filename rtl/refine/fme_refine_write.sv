// ============================================================================
// fme_refine_write.sv   Write addressing of window and current banks
// ============================================================================

module fme_refine_write (
  input  logic       clock,
  input  logic       reset,
  input  logic       valid,
  input  logic       kind,
  input  logic       first,
  input  logic       buffer,
  output logic [3:0] window_write_enable,
  output logic [6:0] window_write_address,
  output logic [1:0] current_write_enable,
  output logic [6:0] current_write_address
);

  logic [6:0] window_count;
  logic [5:0] current_count;
  logic [6:0] window_beat;
  logic [5:0] current_beat;
  logic       window_write;
  logic       current_write;

  assign window_write  = valid && !kind;
  assign current_write = valid && kind;
  assign window_beat   = first ? 7'd0 : window_count;
  assign current_beat  = first ? 6'd0 : current_count;

  // Beat k holds groups 2k and 2k+1, banks 0 and 1 or 2 and 3
  assign window_write_enable[0] = window_write && !window_beat[0];
  assign window_write_enable[1] = window_write && !window_beat[0];
  assign window_write_enable[2] = window_write && window_beat[0];
  assign window_write_enable[3] = window_write && window_beat[0];
  assign window_write_address   = {buffer, window_beat[6:1]};

  // Even and odd groups of a beat go to the two current banks
  assign current_write_enable[0] = current_write;
  assign current_write_enable[1] = current_write;
  assign current_write_address   = {buffer, current_beat};

  // Beat counters
  always_ff @(posedge clock) begin
    if (reset) begin
      window_count  <= '0;
      current_count <= '0;
    end else begin
      if (window_write) begin
        window_count <= window_beat + 7'd1;
      end
      if (current_write) begin
        current_count <= current_beat + 6'd1;
      end
    end
  end

endmodule
