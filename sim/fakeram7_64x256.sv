// Behavioural model of the fakeram7_64x256 macro, whose kit view has no model.
// One port, read data registered on the rising edge and held while the
// port is idle or writing.
module fakeram7_64x256 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [0:63];

  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
