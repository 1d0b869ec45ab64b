// A select whose control arrives late in the cycle. It is an instance of its own, so that
// synthesis maps it apart from the logic in front of it and the control passes one mux.
module late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_set,
  input  logic [WIDTH-1:0] when_clear,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_set : when_clear;

endmodule
