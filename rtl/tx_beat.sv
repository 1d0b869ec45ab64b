// Builds each produced beat from the lane grants, the token mask and the
// credit mask, and holds it in a two-entry buffer whose head drives the PHY
// TX pins. A beat is produced whenever the buffer is not full, so tx_ready
// only reaches the buffer registers. In restart every produced beat is a
// restart beat carrying our SLOTS, epoch and echo in lane 0.
module tx_beat
  import crayfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  running,

  // restart beat fields
  input  logic                  restart_seen,
  input  logic                  restart_epoch,
  input  logic                  restart_echo,

  // lanes
  input  logic                  response_grant,
  input  logic [89:0]           response_flit,
  input  logic [CHANNELS-1:0]   lane0_grant,
  input  logic [CHANNELS-1:0]   lane1_grant,
  input  logic [FLIT_BITS-1:0]  head_flit [CHANNELS],
  input  logic [1:0]            head_kind [CHANNELS],
  input  logic [SLOT_BITS-1:0]  ring_pointer [CHANNELS],
  input  logic [CHANNELS-1:0]   token_mask,

  // freed landing slots from the partitions
  input  logic [CHANNELS-1:0]   slot_free,

  // buffer state
  output logic                  produce,
  output logic                  accepted_restart_seen,
  output logic                  accepted_epoch,

  // PHY
  output logic [BEAT_BITS-1:0]  tx_beat,
  output logic                  tx_valid,
  input  logic                  tx_ready
);

  // credit collection and pending counts
  // Two frees of one channel can reach us before a beat is produced, and only
  // one credit bit per channel fits in a beat, so the extras wait here.
  logic [CHANNELS-1:0]   slot_free_collected;
  logic [COUNT_BITS-1:0] credit_pending [CHANNELS];
  logic [CHANNELS-1:0]   credit_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_collected <= '0;
    end else begin
      slot_free_collected <= slot_free;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    logic pending;

    assign pending = (credit_pending[c] != '0);
    assign credit_mask[c] = running && (pending || slot_free_collected[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || !running) begin
        credit_pending[c] <= '0;
      end else if (produce && pending) begin
        credit_pending[c] <= credit_pending[c] - 1'b1 + COUNT_BITS'(slot_free_collected[c]);
      end else if (!produce) begin
        credit_pending[c] <= credit_pending[c] + COUNT_BITS'(slot_free_collected[c]);
      end
    end
  end

  // lane contents
  logic [FLIT_BITS-1:0] candidate [CHANNELS];
  logic [CHANNELS-1:0]  candidate_header;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_candidate
    assign candidate_header[c] = (head_kind[c] == KIND_HEADER);

    always_comb begin
      candidate[c] = head_flit[c];
      if (candidate_header[c]) begin
        candidate[c][HEADER_BITS +: SLOT_BITS] = ring_pointer[c];
      end
    end
  end

  logic [FLIT_BITS-1:0]       lane0_flit;
  logic [FLIT_BITS-1:0]       lane1_flit;
  logic [LANE_FIELD_BITS-1:0] lane0_field;
  logic [LANE_FIELD_BITS-1:0] lane1_field;
  logic [FLIT_BITS-1:0]       restart_flit;

  assign restart_flit = {{(FLIT_BITS - 10){1'b0}}, restart_echo, restart_epoch, 1'b0, COUNT_BITS'(SLOTS)};

  always_comb begin
    lane0_flit = '0;
    lane1_flit = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      lane0_flit = lane0_flit | (lane0_grant[c] ? candidate[c] : '0);
      lane1_flit = lane1_flit | (lane1_grant[c] ? candidate[c] : '0);
    end
    if (response_grant) begin
      lane0_flit = lane0_flit | FLIT_BITS'(response_flit);
    end
    if (!running) begin
      lane0_flit = lane0_flit | restart_flit;
    end
  end

  // lane field: valid, config, header, channel
  logic [CHANNEL_BITS-1:0] lane0_channel;
  logic [CHANNEL_BITS-1:0] lane1_channel;

  always_comb begin
    lane0_channel = '0;
    lane1_channel = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      lane0_channel = lane0_channel | (lane0_grant[c] ? CHANNEL_BITS'(c) : '0);
      lane1_channel = lane1_channel | (lane1_grant[c] ? CHANNEL_BITS'(c) : '0);
    end
  end

  assign lane0_field = {(lane0_grant != '0) || response_grant, response_grant, (lane0_grant & candidate_header) != '0, lane0_channel};
  assign lane1_field = {lane1_grant != '0, 1'b0, (lane1_grant & candidate_header) != '0, lane1_channel};

  // sideband
  logic [SIDEBAND_BITS-1:0] sideband;
  logic [BEAT_BITS-1:0]     beat;

  always_comb begin
    sideband = '0;
    if (running) begin
      sideband[5:0] = lane0_field;
      sideband[11:6] = lane1_field;
      sideband[19:12] = token_mask;
      sideband[27:20] = credit_mask;
    end else begin
      sideband[28] = 1'b1;
      sideband[29] = restart_seen;
    end
  end

  assign beat = {sideband, lane1_flit, lane0_flit};

  // two-entry buffer
  logic                 head_valid;
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare_beat;
  logic                 accept;
  logic                 head_free;
  logic                 head_load;
  logic                 spare_load;

  // A copy of the full state in its own flop keeps the wide data selects off
  // the arbiter's enable.
  logic full;

  assign produce = !full;
  // The reset gate covers the cycle before the buffer flops clear.
  assign tx_valid = head_valid && rst_n && !scan_en;
  assign accept = tx_valid && tx_ready;
  assign head_free = !head_valid || accept;
  assign head_load = head_free && (spare_valid || produce);
  assign spare_load = produce && !(head_free && !spare_valid);

  logic head_valid_next;
  logic spare_valid_next;

  assign head_valid_next = head_free ? (spare_valid || produce) : head_valid;
  assign spare_valid_next = spare_load || (spare_valid && !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      full <= head_valid_next && spare_valid_next;
    end
  end

  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    tx_beat <= spare_valid ? spare_beat : beat;
  end

  always_ff @(posedge spare_clk) begin
    spare_beat <= beat;
  end

  // own restart beats taken by the PHY
  assign accepted_restart_seen = accept && tx_beat[2*FLIT_BITS + 28] && tx_beat[2*FLIT_BITS + 29];
  assign accepted_epoch = tx_beat[8];

endmodule
