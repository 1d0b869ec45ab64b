// Port list of the die-to-die PHY, a black box in this block.
module d2d_phy (
  input  logic         clk,
  input  logic [543:0] tx_beat,
  input  logic         tx_valid,
  output logic         tx_ready,
  output logic [543:0] rx_beat,
  output logic         rx_valid
);

endmodule
