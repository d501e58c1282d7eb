// ============================================================================
// fakeregfile_128x64.sv   Behavioural model of the 128x64 1R1W register file
// ============================================================================

`timescale 1ns/1ps

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  // Named imports instead of scoped calls, which Icarus does not parse
  import fme_mem_log_pkg::regfile_write;
  import fme_mem_log_pkg::regfile_read;

  logic [63:0] memory [0:127];

  // Write
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      regfile_write($realtime, waddr_in, wdata_in);
    end
  end

  // Read, old word on a collision with a write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      regfile_read($realtime, raddr_in);
    end
  end

endmodule
