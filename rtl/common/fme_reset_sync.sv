// ============================================================================
// fme_reset_sync.sv   Two-stage reset synchronizer, both edges
// ============================================================================

module fme_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // Both edges are synchronized, so assertion and release reach the domain
  // only on clock edges and never change a port between edges.
  logic stage_1_n;

  always_ff @(posedge clock) begin
    stage_1_n   <= reset_in_n;
    reset_out_n <= stage_1_n;
  end

endmodule
