// slvt_share.py must fail on this: three of four partition cells are SLVT
module crayfish_channel (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  TAPCELL_ASAP7_75t_R TAP_0 ();
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL \u_stage/_1_  (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_R u_out (.A(n3), .Y(y));
endmodule

module crayfish_sb (clk, a, y);
  input clk;
  input [7:0] a;
  output [7:0] y;
  crayfish_channel u_channel_0 (.clk(clk), .a(a[0]), .y(y[0]));
  crayfish_channel u_channel_1 (.clk(clk), .a(a[1]), .y(y[1]));
  crayfish_channel u_channel_2 (.clk(clk), .a(a[2]), .y(y[2]));
  crayfish_channel u_channel_3 (.clk(clk), .a(a[3]), .y(y[3]));
  crayfish_channel u_channel_4 (.clk(clk), .a(a[4]), .y(y[4]));
  crayfish_channel u_channel_5 (.clk(clk), .a(a[5]), .y(y[5]));
  crayfish_channel u_channel_6 (.clk(clk), .a(a[6]), .y(y[6]));
  crayfish_channel u_channel_7 (.clk(clk), .a(a[7]), .y(y[7]));
  BUFx2_ASAP7_75t_R u_clock_buffer (.A(clk), .Y());
endmodule
