// One copy of the released reset for one group of hub registers. Each copy is
// an instance of its own, since synthesis merges equal registers within a
// module and the hierarchy is kept.
module reset_copy (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
