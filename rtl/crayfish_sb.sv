module crayfish_sb
  import crayfish_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic [CHANNELS-1:0]             mesh_in_valid,
  output logic [CHANNELS-1:0]             mesh_in_ready,
  input  logic [CHANNELS*HEADER_BITS-1:0] mesh_in_header,
  input  logic [CHANNELS*DATA_BITS-1:0]   mesh_in_data,

  output logic [CHANNELS-1:0]             mesh_out_valid,
  input  logic [CHANNELS-1:0]             mesh_out_ready,
  output logic [CHANNELS*HEADER_BITS-1:0] mesh_out_header,
  output logic [CHANNELS*DATA_BITS-1:0]   mesh_out_data,

  input  logic                            scan_en,
  input  logic [39:0]                     scan_in,
  output logic [39:0]                     scan_out
);

endmodule
