// ============================================================================
// scan_flops.v   Zero-delay models of the ASAP7 scan flip-flops
// ============================================================================

// The kit's models build these flops on a sequential UDP, which Verilator
// updates at once. A flop on a deeper branch of a zero-delay clock tree then
// takes its driver's new value, so these models update nonblocking instead.

`timescale 1ns/1ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;

endmodule
