// ============================================================================
// fakeram_256x64.sv   Behavioural model of the 256 x 64 1RW macro
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  // Imported by name, because Icarus does not take a package-scoped call
  // as a statement
  import fme_mem_log_pkg::ram_write;

  logic [63:0]  memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        ram_write($realtime, addr_in, {64'd0, wd_in});
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
