module crayfish_channel
  import crayfish_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CHANNEL_BITS-1:0] channel_id,

  // mesh ingress
  input  logic                   mesh_in_valid,
  output logic                   mesh_in_ready,
  input  logic [HEADER_BITS-1:0] mesh_in_header,
  input  logic [DATA_BITS-1:0]   mesh_in_data,

  // mesh egress
  output logic                   mesh_out_valid,
  input  logic                   mesh_out_ready,
  output logic [HEADER_BITS-1:0] mesh_out_header,
  output logic [DATA_BITS-1:0]   mesh_out_data,

  // flits to the hub queue
  output logic                   link_tx_valid,
  output logic [1:0]             link_tx_kind,
  output logic [FLIT_BITS-1:0]   link_tx_flit,
  input  logic                   link_tx_credit,

  // broadcast beat from the hub
  input  logic                   link_rx_valid,
  input  logic [2*LANE_FIELD_BITS-1:0] link_rx_lane,
  input  logic [2*FLIT_BITS-1:0] link_rx_flit,
  input  logic [CHANNELS-1:0]    link_rx_token,

  // landing status to the hub
  output logic                   slot_free,
  output logic                   rx_empty,
  output logic [3:0]             rx_error,
  input  logic                   link_clear,

  // scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

endmodule
