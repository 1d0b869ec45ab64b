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

  // The port reset is registered once here, and the top releases it one
  // stage early to match. The mesh handshake outputs are gated by this
  // register, so no combinational path runs from rst_n to a port.
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // channel number, registered so the lane select starts from a flop
  logic [CHANNEL_BITS-1:0] channel;

  always_ff @(posedge clk)
    channel <= channel_id;

  // link_clear comes from the hub and is registered like the broadcast, so
  // both reach the receive side together. tx_stream also sees it unregistered.
  logic clear;

  always_ff @(posedge clk) begin
    if (!reset_n)
      clear <= 1'b0;
    else
      clear <= link_clear;
  end

  // transmit side
  logic                   write_first;
  logic                   write_second;
  logic [HEADER_BITS-1:0] write_header;
  logic [DATA_BITS-1:0]   write_data;
  logic                   staging_port_busy;
  logic                   staged_one;
  logic                   staged_two;
  logic                   stream_read_first;
  logic                   stream_read_next;
  logic                   stream_read_second;
  logic                   stream_free;
  logic [HEADER_BITS/2-1:0] staging_header_data;
  logic [FLIT_BITS-1:0]   staging_bank0_data;
  logic [FLIT_BITS-1:0]   staging_bank1_data;

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .mesh_in_valid  (mesh_in_valid),
    .mesh_in_ready  (mesh_in_ready),
    .mesh_in_header (mesh_in_header),
    .mesh_in_data   (mesh_in_data),
    .port_busy      (staging_port_busy),
    .free           (stream_free),
    .write_first    (write_first),
    .write_second   (write_second),
    .write_header   (write_header),
    .write_data     (write_data)
  );

  staging u_staging (
    .clk              (clk),
    .rst_n            (reset_n),
    .write_first      (write_first),
    .write_second     (write_second),
    .write_header     (write_header),
    .write_data       (write_data),
    .read_first       (stream_read_first),
    .read_next        (stream_read_next),
    .read_second      (stream_read_second),
    .free             (stream_free),
    .port_busy        (staging_port_busy),
    .staged_one       (staged_one),
    .staged_two       (staged_two),
    .header_read_data (staging_header_data),
    .bank0_read_data  (staging_bank0_data),
    .bank1_read_data  (staging_bank1_data)
  );

  tx_stream u_tx_stream (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .link_clear       (link_clear),
    .staged_one       (staged_one),
    .staged_two       (staged_two),
    .read_first       (stream_read_first),
    .read_next        (stream_read_next),
    .read_second      (stream_read_second),
    .free             (stream_free),
    .header_read_data (staging_header_data),
    .bank0_read_data  (staging_bank0_data),
    .bank1_read_data  (staging_bank1_data),
    .link_tx_valid    (link_tx_valid),
    .link_tx_kind     (link_tx_kind),
    .link_tx_flit     (link_tx_flit),
    .link_tx_credit   (link_tx_credit)
  );

  // receive side
  logic                     write_landing_header;
  logic                     write_landing_data0;
  logic                     write_landing_data1;
  logic [FLIT_BITS-1:0]     landing_flit;
  logic                     commit;
  logic [SLOT_BITS-1:0]     expected_slot;
  logic                     publish_ready;
  logic [SLOT_BITS-1:0]     publish_slot;
  logic                     publish_read_first;
  logic                     publish_read_second;
  logic [SLOT_BITS-1:0]     publish_read_second_slot;
  logic                     publish_holding;
  logic [HEADER_BITS/2-1:0] landing_header_data;
  logic [FLIT_BITS-1:0]     landing_bank0_data;
  logic [FLIT_BITS-1:0]     landing_bank1_data;

  rx_lanes u_rx_lanes (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .channel_id    (channel),
    .clear         (clear),
    .link_rx_valid (link_rx_valid),
    .link_rx_lane  (link_rx_lane),
    .link_rx_flit  (link_rx_flit),
    .link_rx_token (link_rx_token),
    .expected_slot (expected_slot),
    .write_header  (write_landing_header),
    .write_data0   (write_landing_data0),
    .write_data1   (write_landing_data1),
    .write_flit    (landing_flit),
    .commit        (commit),
    .rx_error      (rx_error)
  );

  landing u_landing (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .clear              (clear),
    .write_header       (write_landing_header),
    .write_data0        (write_landing_data0),
    .write_data1        (write_landing_data1),
    .write_flit         (landing_flit),
    .commit             (commit),
    .expected_slot      (expected_slot),
    .publish_ready      (publish_ready),
    .publish_slot       (publish_slot),
    .read_first         (publish_read_first),
    .read_second        (publish_read_second),
    .read_second_slot   (publish_read_second_slot),
    .publish_holding    (publish_holding),
    .header_read_data   (landing_header_data),
    .bank0_read_data    (landing_bank0_data),
    .bank1_read_data    (landing_bank1_data),
    .empty              (rx_empty)
  );

  // Reset and scan shift gate the egress valid at the port, because the
  // partition reset arrives one cycle before the flop can follow it.
  logic egress_valid;
  logic egress_taken;

  assign mesh_out_valid = egress_valid && reset_n && !scan_en;
  assign egress_taken = mesh_out_valid && mesh_out_ready;

  publisher u_publisher (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .publish_ready      (publish_ready),
    .publish_slot       (publish_slot),
    .read_first         (publish_read_first),
    .read_second        (publish_read_second),
    .read_second_slot   (publish_read_second_slot),
    .holding            (publish_holding),
    .header_read_data   (landing_header_data),
    .bank0_read_data    (landing_bank0_data),
    .bank1_read_data    (landing_bank1_data),
    .egress_valid       (egress_valid),
    .egress_taken       (egress_taken),
    .egress_header      (mesh_out_header),
    .egress_data        (mesh_out_data),
    .slot_free          (slot_free)
  );

  // chains are stitched in the netlist
  assign scan_out = '0;

endmodule
