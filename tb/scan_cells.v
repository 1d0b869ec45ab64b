// Sequential ASAP7 cells for the scan shift simulation
// The kit's models of these cells are UDP tables, which update in the active region, so in a
// zero-delay netlist a flop behind a clock buffer or gate may sample its neighbour's new value.
// These update with non-blocking assignments and keep the kit's functions
// (QN = !(SE ? SI : D) or !D, GCLK = CLK & latched (ENA | SE)).
`timescale 1ns/10ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= !(SE ? SI : D);
endmodule

// the reset path's flops, which stay off the chains
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;

  always @(posedge CLK)
    QN <= !D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  // transparent while the clock is low
  always @*
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
