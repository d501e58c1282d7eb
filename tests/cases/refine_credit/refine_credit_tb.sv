// ============================================================================
// refine_credit_tb.sv   Buffer credit assertion of fme_refine
// ============================================================================

`timescale 1ns/1ps

module refine_credit_tb;

  import fme_pkg::*;

  localparam real PERIOD = 1.0;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  logic                   rst_n     = 1'b1;
  logic                   wr_valid  = 1'b0;
  logic                   wr_kind   = 1'b0;
  logic                   wr_first  = 1'b0;
  logic                   wr_buf    = 1'b0;
  logic [BEAT_BITS-1:0]   wr_data   = '0;
  logic                   job_valid = 1'b0;
  logic [JOB_BITS-1:0]    job_data  = '0;
  logic                   job_last  = 1'b0;
  logic                   scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in   = '0;

  logic                   out_valid;
  logic [RESULT_BITS-1:0] out_data;
  logic                   buf_free;
  logic                   buf_busy;
  logic [SCAN_CHAINS-1:0] scan_out;

  fme_refine dut (.*);

  // Inputs change a quarter period after an edge
  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(PERIOD / 4);
  endtask

  // One job of six beats into the given buffer, 16x16 CU, no merge candidate
  task automatic send_job(input logic buffer);
    for (int beat = 0; beat < 6; beat++) begin
      job_valid = 1'b1;
      job_last  = (beat == 5);
      job_data  = (beat == 0) ? JOB_BITS'({5'd1, 3'd0, 8'd16, buffer, 1'b1, 1'b0}) : '0;
      step();
    end
    job_valid = 1'b0;
    job_last  = 1'b0;
    job_data  = '0;
  endtask

  task automatic write_beat(input logic buffer);
    wr_valid = 1'b1;
    wr_kind  = 1'b0;
    wr_first = 1'b1;
    wr_buf   = buffer;
    wr_data  = {16{8'h80}};
    step();
    wr_valid = 1'b0;
    wr_first = 1'b0;
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "overwrite";
    step();

    // A false reset of four edges, then a job and a write into its buffer,
    // as a random start can show them before the real reset arrives
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    step();
    send_job(1'b0);
    step(4);
    write_beat(1'b0);
    step(4);
    $display("before reset: no assertion");

    // Reset as the top gives it, then a legal job in buffer 0
    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    step(2);
    send_job(1'b0);
    step(4);

    if (test_name == "overwrite") begin
      $display("writing into buffer 0, which holds a job");
      write_beat(1'b0);
    end else if (test_name == "short_reset") begin
      $display("resetting for three edges");
      rst_n = 1'b0;
      step(3);
      rst_n = 1'b1;
      step(2);
    end else begin
      $display("writing into free buffer 1");
      write_beat(1'b1);
    end
    step(4);
    $display("DONE %s", test_name);
    $finish;
  end

endmodule
