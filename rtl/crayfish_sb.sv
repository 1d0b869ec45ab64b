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

  // reset release
  // Each flit queue and each other hub unit takes its reset from a register
  // copy of its own, all released in the same cycle.
  localparam int RESET_LINK_RESTART = CHANNELS;
  localparam int RESET_TX_ARBITER = CHANNELS + 1;
  localparam int RESET_TX_BEAT = CHANNELS + 2;
  localparam int RESET_RX_BEAT = CHANNELS + 3;
  localparam int RESET_CONFIG_REGS = CHANNELS + 4;
  localparam int RESET_COPIES = CHANNELS + 5;

  logic [RESET_COPIES-1:0] released_rst_n;
  logic                    partition_rst_n;

  reset_sync #(.COPIES(RESET_COPIES)) u_reset_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .released_rst_n  (released_rst_n),
    .partition_rst_n (partition_rst_n)
  );

  // partition links
  logic [CHANNELS-1:0]          link_tx_valid;
  logic [1:0]                   link_tx_kind [CHANNELS];
  logic [FLIT_BITS-1:0]         link_tx_flit [CHANNELS];
  logic [CHANNELS-1:0]          link_tx_credit;
  logic [CHANNELS-1:0]          link_rx_valid;
  logic [2*LANE_FIELD_BITS-1:0] link_rx_lane;
  logic [2*FLIT_BITS-1:0]       link_rx_flit;
  logic [CHANNELS-1:0]          link_rx_token;
  logic [CHANNELS-1:0]          slot_free;
  logic [CHANNELS-1:0]          rx_empty;
  logic [4*CHANNELS-1:0]        rx_error;
  logic                         link_clear;

  // channel partitions
  crayfish_channel u_channel_0 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(0)),
    .mesh_in_valid   (mesh_in_valid[0]),
    .mesh_in_ready   (mesh_in_ready[0]),
    .mesh_in_header  (mesh_in_header[0*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[0*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[0]),
    .mesh_out_ready  (mesh_out_ready[0]),
    .mesh_out_header (mesh_out_header[0*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[0*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[0]),
    .link_tx_kind    (link_tx_kind[0]),
    .link_tx_flit    (link_tx_flit[0]),
    .link_tx_credit  (link_tx_credit[0]),
    .link_rx_valid   (link_rx_valid[0]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[0]),
    .rx_empty        (rx_empty[0]),
    .rx_error        (rx_error[3:0]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  crayfish_channel u_channel_1 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(1)),
    .mesh_in_valid   (mesh_in_valid[1]),
    .mesh_in_ready   (mesh_in_ready[1]),
    .mesh_in_header  (mesh_in_header[1*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[1*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[1]),
    .mesh_out_ready  (mesh_out_ready[1]),
    .mesh_out_header (mesh_out_header[1*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[1*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[1]),
    .link_tx_kind    (link_tx_kind[1]),
    .link_tx_flit    (link_tx_flit[1]),
    .link_tx_credit  (link_tx_credit[1]),
    .link_rx_valid   (link_rx_valid[1]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[1]),
    .rx_empty        (rx_empty[1]),
    .rx_error        (rx_error[7:4]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  crayfish_channel u_channel_2 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(2)),
    .mesh_in_valid   (mesh_in_valid[2]),
    .mesh_in_ready   (mesh_in_ready[2]),
    .mesh_in_header  (mesh_in_header[2*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[2*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[2]),
    .mesh_out_ready  (mesh_out_ready[2]),
    .mesh_out_header (mesh_out_header[2*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[2*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[2]),
    .link_tx_kind    (link_tx_kind[2]),
    .link_tx_flit    (link_tx_flit[2]),
    .link_tx_credit  (link_tx_credit[2]),
    .link_rx_valid   (link_rx_valid[2]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[2]),
    .rx_empty        (rx_empty[2]),
    .rx_error        (rx_error[11:8]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  crayfish_channel u_channel_3 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(3)),
    .mesh_in_valid   (mesh_in_valid[3]),
    .mesh_in_ready   (mesh_in_ready[3]),
    .mesh_in_header  (mesh_in_header[3*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[3*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[3]),
    .mesh_out_ready  (mesh_out_ready[3]),
    .mesh_out_header (mesh_out_header[3*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[3*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[3]),
    .link_tx_kind    (link_tx_kind[3]),
    .link_tx_flit    (link_tx_flit[3]),
    .link_tx_credit  (link_tx_credit[3]),
    .link_rx_valid   (link_rx_valid[3]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[3]),
    .rx_empty        (rx_empty[3]),
    .rx_error        (rx_error[15:12]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  crayfish_channel u_channel_4 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(4)),
    .mesh_in_valid   (mesh_in_valid[4]),
    .mesh_in_ready   (mesh_in_ready[4]),
    .mesh_in_header  (mesh_in_header[4*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[4*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[4]),
    .mesh_out_ready  (mesh_out_ready[4]),
    .mesh_out_header (mesh_out_header[4*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[4*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[4]),
    .link_tx_kind    (link_tx_kind[4]),
    .link_tx_flit    (link_tx_flit[4]),
    .link_tx_credit  (link_tx_credit[4]),
    .link_rx_valid   (link_rx_valid[4]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[4]),
    .rx_empty        (rx_empty[4]),
    .rx_error        (rx_error[19:16]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16])
  );

  crayfish_channel u_channel_5 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(5)),
    .mesh_in_valid   (mesh_in_valid[5]),
    .mesh_in_ready   (mesh_in_ready[5]),
    .mesh_in_header  (mesh_in_header[5*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[5*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[5]),
    .mesh_out_ready  (mesh_out_ready[5]),
    .mesh_out_header (mesh_out_header[5*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[5*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[5]),
    .link_tx_kind    (link_tx_kind[5]),
    .link_tx_flit    (link_tx_flit[5]),
    .link_tx_credit  (link_tx_credit[5]),
    .link_rx_valid   (link_rx_valid[5]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[5]),
    .rx_empty        (rx_empty[5]),
    .rx_error        (rx_error[23:20]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20])
  );

  crayfish_channel u_channel_6 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(6)),
    .mesh_in_valid   (mesh_in_valid[6]),
    .mesh_in_ready   (mesh_in_ready[6]),
    .mesh_in_header  (mesh_in_header[6*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[6*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[6]),
    .mesh_out_ready  (mesh_out_ready[6]),
    .mesh_out_header (mesh_out_header[6*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[6*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[6]),
    .link_tx_kind    (link_tx_kind[6]),
    .link_tx_flit    (link_tx_flit[6]),
    .link_tx_credit  (link_tx_credit[6]),
    .link_rx_valid   (link_rx_valid[6]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[6]),
    .rx_empty        (rx_empty[6]),
    .rx_error        (rx_error[27:24]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[27:24]),
    .scan_out        (scan_out[27:24])
  );

  crayfish_channel u_channel_7 (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .channel_id      (CHANNEL_BITS'(7)),
    .mesh_in_valid   (mesh_in_valid[7]),
    .mesh_in_ready   (mesh_in_ready[7]),
    .mesh_in_header  (mesh_in_header[7*HEADER_BITS +: HEADER_BITS]),
    .mesh_in_data    (mesh_in_data[7*DATA_BITS +: DATA_BITS]),
    .mesh_out_valid  (mesh_out_valid[7]),
    .mesh_out_ready  (mesh_out_ready[7]),
    .mesh_out_header (mesh_out_header[7*HEADER_BITS +: HEADER_BITS]),
    .mesh_out_data   (mesh_out_data[7*DATA_BITS +: DATA_BITS]),
    .link_tx_valid   (link_tx_valid[7]),
    .link_tx_kind    (link_tx_kind[7]),
    .link_tx_flit    (link_tx_flit[7]),
    .link_tx_credit  (link_tx_credit[7]),
    .link_rx_valid   (link_rx_valid[7]),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .slot_free       (slot_free[7]),
    .rx_empty        (rx_empty[7]),
    .rx_error        (rx_error[31:28]),
    .link_clear      (link_clear),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:28]),
    .scan_out        (scan_out[31:28])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[39:32] = '0;

  // hub flit queues
  // The arbiter sees each queue's offer; a granted head leaves in the next
  // cycle, when tx_beat reads it.
  logic [CHANNELS-1:0]  offer_valid;
  logic [1:0]           offer_kind [CHANNELS];
  logic [1:0]           head_kind [CHANNELS];
  logic [FLIT_BITS-1:0] head_flit [CHANNELS];
  logic [CHANNELS-1:0]  lane0_grant;
  logic [CHANNELS-1:0]  lane1_grant;
  logic [CHANNELS-1:0]  header_pushed;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_queue
    flit_queue u_queue (
      .clk         (clk),
      .rst_n       (released_rst_n[c]),
      .scan_en     (scan_en),
      .clear       (link_clear),
      .push        (link_tx_valid[c]),
      .push_kind   (link_tx_kind[c]),
      .push_flit   (link_tx_flit[c]),
      .credit      (link_tx_credit[c]),
      .grant       (lane0_grant[c] || lane1_grant[c]),
      .offer_valid (offer_valid[c]),
      .offer_kind  (offer_kind[c]),
      .head_kind   (head_kind[c]),
      .head_flit   (head_flit[c])
    );

    assign header_pushed[c] = link_tx_valid[c] && (link_tx_kind[c] == KIND_HEADER) && !link_clear;
  end

  // link restart
  logic                  running;
  logic [CHANNELS-1:0]   running_copy;
  logic                  own_seen;
  logic                  own_epoch;
  logic                  far_epoch;
  logic [COUNT_BITS-1:0] far_slots;
  logic                  restart_valid;
  logic                  restart_seen;
  logic [COUNT_BITS-1:0] restart_slots;
  logic                  restart_epoch;
  logic                  restart_echo;
  logic                  accepted_restart_seen;
  logic                  accepted_epoch;
  logic [4*CHANNELS-1:0] rx_error_collected;
  logic [CHANNELS-1:0]   credit_error;
  logic [CHANNELS-1:0]   token_sent;
  logic [CHANNELS-1:0]   token_received;
  logic [CHANNELS-1:0]   header_received;
  logic                  far_restarted;
  logic                  far_slots_error;
  logic                  restart_entry;
  logic [5:0]            restart_drops;

  link_restart u_link_restart (
    .clk                   (clk),
    .rst_n                 (released_rst_n[RESET_LINK_RESTART]),
    .restart_valid         (restart_valid),
    .restart_seen          (restart_seen),
    .restart_slots         (restart_slots),
    .restart_epoch         (restart_epoch),
    .restart_echo          (restart_echo),
    .accepted_restart_seen (accepted_restart_seen),
    .accepted_epoch        (accepted_epoch),
    .rx_error              (rx_error),
    .rx_empty              (rx_empty),
    .credit_error          (credit_error),
    .header_pushed         (header_pushed),
    .token_sent            (token_sent),
    .header_received       (header_received),
    .token_received        (token_received),
    .running               (running),
    .running_copy          (running_copy),
    .link_clear            (link_clear),
    .own_seen              (own_seen),
    .own_epoch             (own_epoch),
    .far_epoch             (far_epoch),
    .far_slots             (far_slots),
    .rx_error_collected    (rx_error_collected),
    .far_restarted         (far_restarted),
    .far_slots_error       (far_slots_error),
    .restart_entry         (restart_entry),
    .restart_drops         (restart_drops)
  );

  // transmit arbiter
  logic                 produce;
  logic [CHANNELS-1:0]  channel_enable;
  logic                 response_valid;
  logic                 response_grant;
  logic [89:0]          response_flit;
  logic [CHANNELS-1:0]  credit_received;
  logic [SLOT_BITS-1:0] ring_pointer [CHANNELS];
  logic [CHANNELS-1:0]  token_mask;

  tx_arbiter u_tx_arbiter (
    .clk             (clk),
    .rst_n           (released_rst_n[RESET_TX_ARBITER]),
    .clear           (link_clear),
    .far_slots       (far_slots),
    .produce         (produce),
    .channel_enable  (channel_enable),
    .response_valid  (response_valid),
    .head_valid      (offer_valid),
    .head_kind       (offer_kind),
    .credit_received (credit_received),
    .credit_error    (credit_error),
    .response_grant  (response_grant),
    .lane0_grant     (lane0_grant),
    .lane1_grant     (lane1_grant),
    .ring_pointer    (ring_pointer),
    .token_mask      (token_mask),
    .token_sent      (token_sent)
  );

  // PHY side
  logic [BEAT_BITS-1:0] tx_beat;
  logic                 tx_valid;
  logic                 tx_ready;
  logic [BEAT_BITS-1:0] rx_beat;
  logic                 rx_valid;

  tx_beat u_tx_beat (
    .clk                   (clk),
    .rst_n                 (released_rst_n[RESET_TX_BEAT]),
    .scan_en               (scan_en),
    .running               (running),
    .restart_seen          (own_seen),
    .restart_epoch         (own_epoch),
    .restart_echo          (far_epoch),
    .response_grant        (response_grant),
    .response_flit         (response_flit),
    .lane0_grant           (lane0_grant),
    .lane1_grant           (lane1_grant),
    .head_flit             (head_flit),
    .head_kind             (head_kind),
    .ring_pointer          (ring_pointer),
    .token_mask            (token_mask),
    .slot_free             (slot_free),
    .produce               (produce),
    .accepted_restart_seen (accepted_restart_seen),
    .accepted_epoch        (accepted_epoch),
    .tx_beat               (tx_beat),
    .tx_valid              (tx_valid),
    .tx_ready              (tx_ready)
  );

  d2d_phy u_phy (
    .clk      (clk),
    .tx_beat  (tx_beat),
    .tx_valid (tx_valid),
    .tx_ready (tx_ready),
    .rx_beat  (rx_beat),
    .rx_valid (rx_valid)
  );

  logic [1:0] config_valid;
  logic       reserved_error;

  rx_beat u_rx_beat (
    .clk             (clk),
    .rst_n           (released_rst_n[RESET_RX_BEAT]),
    .scan_en         (scan_en),
    .running         (running),
    .running_copy    (running_copy),
    .rx_beat         (rx_beat),
    .rx_valid        (rx_valid),
    .link_rx_valid   (link_rx_valid),
    .link_rx_lane    (link_rx_lane),
    .link_rx_flit    (link_rx_flit),
    .link_rx_token   (link_rx_token),
    .restart_valid   (restart_valid),
    .restart_seen    (restart_seen),
    .restart_slots   (restart_slots),
    .restart_epoch   (restart_epoch),
    .restart_echo    (restart_echo),
    .config_valid    (config_valid),
    .credit_received (credit_received),
    .token_received  (token_received),
    .header_received (header_received),
    .reserved_error  (reserved_error)
  );

  // registers
  config_regs u_config_regs (
    .clk             (clk),
    .rst_n           (released_rst_n[RESET_CONFIG_REGS]),
    .scan_en         (scan_en),
    .running         (running),
    .config_valid    (config_valid),
    .config_flit     ({link_rx_flit[FLIT_BITS +: 90], link_rx_flit[89:0]}),
    .response_valid  (response_valid),
    .response_flit   (response_flit),
    .response_grant  (response_grant),
    .channel_enable  (channel_enable),
    .token_sent      (token_sent),
    .token_received  (token_received),
    .rx_error        (rx_error_collected),
    .credit_error    (credit_error),
    .reserved_error  (reserved_error),
    .far_restarted   (far_restarted),
    .far_slots_error (far_slots_error),
    .restart_entry   (restart_entry),
    .restart_drops   (restart_drops),
    .far_slots       (far_slots)
  );

endmodule
