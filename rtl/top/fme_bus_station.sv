// ============================================================================
// fme_bus_station.sv   Register stage of a long instance bus
// ============================================================================

module fme_bus_station #(
  parameter int CONTROL_WIDTH = 1,
  parameter int DATA_WIDTH    = 1
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic [CONTROL_WIDTH-1:0] control_in,
  input  logic [DATA_WIDTH-1:0]    data_in,
  output logic [CONTROL_WIDTH-1:0] control_out,
  output logic [DATA_WIDTH-1:0]    data_out
);

  // Data is held inverted. The scan flip-flop of the kit has only an inverted
  // output, so two stations in a row need no inverter between them. A user
  // of a single station inverts its output.
  always_ff @(posedge clock) begin
    data_out <= ~data_in;
    if (!reset_n)
      control_out <= '0;
    else
      control_out <= control_in;
  end

endmodule
