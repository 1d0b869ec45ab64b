module sync_2ff (
  input  logic clk,
  input  logic in,
  output logic out
);

  logic first;

  always_ff @(posedge clk) begin
    first <= in;
    out <= first;
  end

endmodule
