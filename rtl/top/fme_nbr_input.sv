// ============================================================================
// fme_nbr_input.sv   Neighbour motion of the row above, two CTUs
// ============================================================================

module fme_nbr_input (
  input  logic                 clock,
  input  logic                 reset_n,

  input  logic                 nbr_valid,
  output logic                 nbr_ready,
  input  logic [63:0]          nbr_data,
  input  logic                 nbr_last,

  output logic [1:0]           slot_full,
  output logic [1:0][5:0][27:0] slot_vector,
  output logic [1:0][5:0]      slot_available,
  input  logic                 slot_release,
  input  logic                 slot_release_index
);

  logic       write_slot;
  logic [2:0] write_beat;
  logic       nbr_taken;
  logic       ready_q;
  logic [1:0] slot_full_next;
  logic       write_slot_next;

  assign nbr_taken = nbr_valid && nbr_ready;

  always_comb begin
    slot_full_next  = slot_full;
    write_slot_next = write_slot;
    if (slot_release)
      slot_full_next[slot_release_index] = 1'b0;
    if (nbr_taken && nbr_last) begin
      slot_full_next[write_slot] = 1'b1;
      write_slot_next            = !write_slot;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_slot <= 1'b0;
      write_beat <= 3'd0;
      slot_full  <= 2'b00;
      ready_q    <= 1'b0;
    end
    else begin
      write_slot <= write_slot_next;
      slot_full  <= slot_full_next;
      ready_q    <= !slot_full_next[write_slot_next];
      if (nbr_taken) begin
        if (nbr_last)
          write_beat <= 3'd0;
        else if (write_beat != 3'd5)
          write_beat <= write_beat + 3'd1;
      end
    end
  end

  assign nbr_ready = ready_q && reset_n;

  // The entries take a plain enable. nbr_valid arrives half a cycle late, and
  // a clock gate, whose enable must settle about 200 ps ahead of the flops'
  // clock, missed its check by 35 ps at SS.
  for (genvar entry = 0; entry < 12; entry++) begin : g_entry
    localparam int SLOT = entry / 6;
    localparam int BEAT = entry % 6;

    logic        entry_write;
    logic [27:0] vector_q;
    logic        available_q;

    assign entry_write = nbr_taken && (write_slot == 1'(SLOT)) && (write_beat == 3'(BEAT));

    always_ff @(posedge clock) begin
      if (entry_write) begin
        vector_q    <= {nbr_data[29:16], nbr_data[13:0]};
        available_q <= nbr_data[32];
      end
    end

    assign slot_vector[SLOT][BEAT]    = vector_q;
    assign slot_available[SLOT][BEAT] = available_q;
  end

endmodule
