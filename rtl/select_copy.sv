// One copy of a register that drives many selects. Each copy is an instance
// of its own, since synthesis merges equal registers within a module and the
// hierarchy is kept.
module select_copy #(
  parameter int             WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q <= RESET;
    end else begin
      q <= d;
    end
  end

endmodule
