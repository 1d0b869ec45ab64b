`timescale 1ns/1ps
// The scan shift models of tb/scan_cells.v against the kit's models, from random inputs
module scan_cells_tb;

  logic clk = 1'b0;
  logic d;
  logic se;
  logic si;
  logic enable;
  logic [3:0] kit_qn;
  logic [3:0] own_qn;
  logic kit_plain;
  logic own_plain;
  logic kit_gclk;
  logic own_gclk;
  int mismatches = 0;

  SDFHx1_ASAP7_75t_R kit_x1 (.QN(kit_qn[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R kit_x2 (.QN(kit_qn[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R kit_x3 (.QN(kit_qn[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_R kit_x4 (.QN(kit_qn[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R kit_plain_flop (.QN(kit_plain), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_R kit_gate (.GCLK(kit_gclk), .ENA(enable), .SE(se), .CLK(clk));

  SDFHx1_ASAP7_75t_OWN own_x1 (.QN(own_qn[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_OWN own_x2 (.QN(own_qn[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_OWN own_x3 (.QN(own_qn[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx4_ASAP7_75t_OWN own_x4 (.QN(own_qn[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_OWN own_plain_flop (.QN(own_plain), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_OWN own_gate (.GCLK(own_gclk), .ENA(enable), .SE(se), .CLK(clk));

  // Inputs change at the falling edge, and both sides are read a quarter period after each edge.
  initial begin
    {d, se, si, enable} = '0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      #5 clk = 1'b1;
      #2.5;
      if (cycle > 0 && (kit_qn !== own_qn || kit_plain !== own_plain || kit_gclk !== own_gclk)) begin
        if (mismatches < 10)
          $display("SCAN_CELLS FAIL cycle %0d: kit %b %b, own %b %b", cycle, kit_qn, kit_gclk, own_qn, own_gclk);
        mismatches++;
      end
      #2.5 clk = 1'b0;
      {d, se, si, enable} = 4'($urandom);
      #2.5;
      if (cycle > 0 && kit_gclk !== own_gclk)
        mismatches++;
      #2.5;
    end
    if (mismatches == 0)
      $display("SCAN_CELLS PASS 2000 cycles");
    else
      $display("SCAN_CELLS FAIL %0d mismatches", mismatches);
    $finish;
  end

endmodule
