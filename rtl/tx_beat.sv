// Builds each produced beat from the lane grants, the token mask and the
// credit mask, and holds it in a three-entry buffer whose head drives the PHY
// TX pins. A beat is produced whenever the buffer has room for it, so tx_ready
// only reaches the buffer registers. In restart every produced beat is a
// restart beat carrying our SLOTS, epoch and echo in lane 0.
//
// The beat is built in the cycle after the grant. A stage register takes the
// grants and every other field of the beat in the grant cycle, and the queue
// heads that were granted are still in place in the next cycle, when their
// queues pop. The grant then drives the wide lane selects from a flop instead
// of from the arbiter's search. The stage's beat is one more in flight, so the
// buffer has a third entry to keep the full rate.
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
  // the granted queue heads, in the cycle after the grant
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

  // stage: the beat's fields in the grant cycle
  logic                  stage_valid;
  logic                  stage_running;
  logic                  stage_seen;
  logic                  stage_epoch;
  logic                  stage_echo;
  logic                  stage_response;
  logic [89:0]           stage_response_flit;
  logic [CHANNELS-1:0]   stage_lane0;
  logic [CHANNELS-1:0]   stage_lane1;
  logic [CHANNELS-1:0][SLOT_BITS-1:0] stage_ring;
  logic [CHANNELS-1:0]   stage_token;

  // In reset the stage holds the first restart beat, with link_restart's
  // reset values (seen 0, epoch 1, echo 0), and the buffer's head shows it in
  // the first cycle after reset, as the beat built in that cycle did before
  // the stage was added.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b1;
      stage_running <= 1'b0;
      stage_seen <= 1'b0;
      stage_epoch <= 1'b1;
      stage_echo <= 1'b0;
      stage_response <= 1'b0;
      stage_lane0 <= '0;
      stage_lane1 <= '0;
      stage_token <= '0;
    end else begin
      stage_valid <= produce;
      stage_running <= running;
      stage_seen <= restart_seen;
      stage_epoch <= restart_epoch;
      stage_echo <= restart_echo;
      stage_response <= response_grant;
      stage_lane0 <= lane0_grant;
      stage_lane1 <= lane1_grant;
      stage_token <= token_mask;
    end
  end

  // The wide fields matter only under their grants.
  always_ff @(posedge clk) begin
    stage_response_flit <= response_flit;
    for (int c = 0; c < CHANNELS; c++) begin
      stage_ring[c] <= ring_pointer[c];
    end
  end

  // credit collection and pending counts
  // Two frees of one channel can reach us before a beat is built, and only
  // one credit bit per channel fits in a beat, so the extras wait here. The
  // credits join the beat in the cycle it is built, after the grant stage, so
  // the stage adds no cycle to the loop from a freed slot to its credit.
  logic [CHANNELS-1:0]   slot_free_collected;
  logic [COUNT_BITS-1:0] credit_pending [CHANNELS];
  logic [CHANNELS-1:0]   credit_mask;
  logic                  credit_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free_collected <= '0;
    end else begin
      slot_free_collected <= slot_free;
    end
  end

  assign credit_take = stage_valid && stage_running;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    logic pending;

    assign pending = (credit_pending[c] != '0);
    assign credit_mask[c] = stage_running && (pending || slot_free_collected[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || !running) begin
        credit_pending[c] <= '0;
      end else if (credit_take && pending) begin
        credit_pending[c] <= credit_pending[c] - 1'b1 + COUNT_BITS'(slot_free_collected[c]);
      end else if (!credit_take) begin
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
        candidate[c][HEADER_BITS +: SLOT_BITS] = stage_ring[c];
      end
    end
  end

  logic [FLIT_BITS-1:0]       lane0_flit;
  logic [FLIT_BITS-1:0]       lane1_flit;
  logic [LANE_FIELD_BITS-1:0] lane0_field;
  logic [LANE_FIELD_BITS-1:0] lane1_field;
  logic [FLIT_BITS-1:0]       restart_flit;

  assign restart_flit = {{(FLIT_BITS - 10){1'b0}}, stage_echo, stage_epoch, 1'b0, COUNT_BITS'(SLOTS)};

  always_comb begin
    lane0_flit = '0;
    lane1_flit = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      lane0_flit = lane0_flit | (stage_lane0[c] ? candidate[c] : '0);
      lane1_flit = lane1_flit | (stage_lane1[c] ? candidate[c] : '0);
    end
    if (stage_response) begin
      lane0_flit = lane0_flit | FLIT_BITS'(stage_response_flit);
    end
    if (!stage_running) begin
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
      lane0_channel = lane0_channel | (stage_lane0[c] ? CHANNEL_BITS'(c) : '0);
      lane1_channel = lane1_channel | (stage_lane1[c] ? CHANNEL_BITS'(c) : '0);
    end
  end

  assign lane0_field = {(stage_lane0 != '0) || stage_response, stage_response, (stage_lane0 & candidate_header) != '0, lane0_channel};
  assign lane1_field = {stage_lane1 != '0, 1'b0, (stage_lane1 & candidate_header) != '0, lane1_channel};

  // sideband
  logic [SIDEBAND_BITS-1:0] sideband;
  logic [BEAT_BITS-1:0]     beat;

  always_comb begin
    sideband = '0;
    if (stage_running) begin
      sideband[5:0] = lane0_field;
      sideband[11:6] = lane1_field;
      sideband[19:12] = stage_token;
      sideband[27:20] = credit_mask;
    end else begin
      sideband[28] = 1'b1;
      sideband[29] = stage_seen;
    end
  end

  assign beat = {sideband, lane1_flit, lane0_flit};

  // three-entry buffer: the head drives the pins, two spares wait behind it
  logic                 head_valid;
  logic [1:0]           spare_count;
  logic                 spare_read;
  logic                 spare_write;
  logic [1:0][BEAT_BITS-1:0] spare_beat;
  logic                 accept;
  logic                 head_free;
  logic                 head_load;
  logic                 spare_take;
  logic                 spare_put;

  // The room for one more beat is decided a cycle ahead, in a flop of its own,
  // which keeps the wide data selects off the arbiter's enable. A beat granted
  // in this cycle enters the buffer in the next, behind the one in the stage.
  logic full;

  assign produce = !full;
  // The reset gate covers the cycle before the buffer flops clear.
  assign tx_valid = head_valid && rst_n && !scan_en;
  assign accept = tx_valid && tx_ready;
  assign head_free = !head_valid || accept;
  assign head_load = head_free && ((spare_count != '0) || stage_valid);
  assign spare_take = head_free && (spare_count != '0);
  assign spare_put = stage_valid && !(head_free && (spare_count == '0));

  logic       head_valid_next;
  logic [1:0] spare_count_next;

  assign head_valid_next = head_free ? ((spare_count != '0) || stage_valid) : head_valid;
  assign spare_count_next = spare_count + 2'(spare_put) - 2'(spare_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_count <= '0;
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      full <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      spare_count <= spare_count_next;
      if (spare_take) begin
        spare_read <= !spare_read;
      end
      if (spare_put) begin
        spare_write <= !spare_write;
      end
      full <= (3'(head_valid_next) + 3'(spare_count_next) + 3'(produce)) > 3'd2;
    end
  end

  logic head_clk;
  logic [1:0] spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  for (genvar i = 0; i < 2; i++) begin : g_spare
    clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_put && (spare_write == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[i])
    );

    always_ff @(posedge spare_clk[i]) begin
      spare_beat[i] <= beat;
    end
  end

  // The head's input selects
  // Each group of 64 bits of the head takes its two selects (a spare or the
  // new beat, and which spare) from a copy of its own, which holds in this
  // cycle what spare_count != 0 and spare_read hold. One register for all
  // 542 bits drove 1,085 select inputs through 18 buffers in series, the
  // slowest path into the head (record "Top, grant stage trial").
  localparam int SELECT_GROUP = 64;
  localparam int SELECT_COPIES = (BEAT_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  logic                     spare_read_next;
  logic [SELECT_COPIES-1:0] from_spare;
  logic [SELECT_COPIES-1:0] read_entry;

  assign spare_read_next = spare_take ? !spare_read : spare_read;

  // Registers start at arbitrary values in simulation, so the checks below
  // wait until a reset has been applied. Only assertions read the flag, and
  // synthesis removes it with them.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_applied <= 1'b1;
  end

  for (genvar k = 0; k < SELECT_COPIES; k++) begin : g_select
    localparam int LOW = k * SELECT_GROUP;
    localparam int HIGH = (LOW + SELECT_GROUP < BEAT_BITS) ? LOW + SELECT_GROUP : BEAT_BITS;

    select_copy #(.WIDTH(2)) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     ({spare_count_next != '0, spare_read_next}),
      .q     ({from_spare[k], read_entry[k]})
    );

    always_ff @(posedge head_clk) begin
      if (!from_spare[k])
        tx_beat[HIGH-1:LOW] <= beat[HIGH-1:LOW];
      else if (read_entry[k])
        tx_beat[HIGH-1:LOW] <= spare_beat[1][HIGH-1:LOW];
      else
        tx_beat[HIGH-1:LOW] <= spare_beat[0][HIGH-1:LOW];
    end

    // every copy holds what the registers it stands for hold
    always_ff @(posedge clk) begin
      assert (!reset_applied || rst_n !== 1'b1 || (from_spare[k] == (spare_count != '0) && read_entry[k] == spare_read))
        else $error("tx_beat: select copy %0d differs from the spare count or read pointer", k);
    end
  end

  // own restart beats taken by the PHY
  assign accepted_restart_seen = accept && tx_beat[2*FLIT_BITS + 28] && tx_beat[2*FLIT_BITS + 29];
  assign accepted_epoch = tx_beat[8];

endmodule
