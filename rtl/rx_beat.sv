// Registers the PHY RX beat and drives the broadcast to every partition from
// that register. Restart beats go to link_restart, config lanes to
// config_regs and the credit mask to the arbiter. During a restart all other
// beats are discarded, so link_rx_valid stays low. Each partition's
// link_rx_valid comes from registers of its own (copies of beat_valid with
// the restart bit and of link_restart's running), since one broadcast net to
// the far partitions was the block's worst setup path.
module rx_beat
  import crayfish_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         running,
  input  logic [CHANNELS-1:0]          running_copy,

  // PHY
  input  logic [BEAT_BITS-1:0]         rx_beat,
  input  logic                         rx_valid,

  // broadcast to the partitions
  output logic [CHANNELS-1:0]          link_rx_valid,
  output logic [2*LANE_FIELD_BITS-1:0] link_rx_lane,
  output logic [2*FLIT_BITS-1:0]       link_rx_flit,
  output logic [CHANNELS-1:0]          link_rx_token,

  // restart beat
  output logic                         restart_valid,
  output logic                         restart_seen,
  output logic [COUNT_BITS-1:0]        restart_slots,
  output logic                         restart_epoch,
  output logic                         restart_echo,

  // config lanes
  output logic [1:0]                   config_valid,

  // received events
  output logic [CHANNELS-1:0]          credit_received,
  output logic [CHANNELS-1:0]          token_received,
  output logic [CHANNELS-1:0]          header_received,
  output logic                         reserved_error
);

  logic                 beat_valid;
  logic [BEAT_BITS-1:0] beat;
  logic                 beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat <= rx_beat;
  end

  // field views
  logic [SIDEBAND_BITS-1:0]   sideband;
  logic [LANE_FIELD_BITS-1:0] lane_field [2];
  logic                       restart_beat;
  logic                       processed;

  assign sideband = beat[2*FLIT_BITS +: SIDEBAND_BITS];
  assign lane_field[0] = sideband[5:0];
  assign lane_field[1] = sideband[11:6];
  assign restart_beat = sideband[28];
  assign processed = beat_valid && running && !restart_beat;

  // Registers start at arbitrary values in simulation, so the checks below
  // wait until a reset has been applied. Only assertions read the flag, and
  // synthesis removes it with them.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_applied <= 1'b1;
  end

  // broadcast; a beat is processed when it is valid, no restart beat and
  // the link runs, so the copy registers valid and the restart bit together
  logic [CHANNELS-1:0] valid_copy;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_valid
    select_copy u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (rx_valid && !rx_beat[2*FLIT_BITS + 28]),
      .q     (valid_copy[c])
    );

    assign link_rx_valid[c] = valid_copy[c] && running_copy[c];

    // every copy gives what the broadcast gave
    always_ff @(posedge clk) begin
      assert (!reset_applied || rst_n !== 1'b1 || link_rx_valid[c] == processed)
        else $error("rx_beat: receive valid copy %0d differs from the processed beat", c);
    end
  end
  assign link_rx_lane = sideband[11:0];
  assign link_rx_flit = beat[2*FLIT_BITS-1:0];
  assign link_rx_token = sideband[19:12];

  // restart beat
  assign restart_valid = beat_valid && restart_beat;
  assign restart_seen = sideband[29];
  assign restart_slots = beat[COUNT_BITS-1:0];
  assign restart_epoch = beat[8];
  assign restart_echo = beat[9];

  // config lanes and received events
  for (genvar l = 0; l < 2; l++) begin : g_lane
    assign config_valid[l] = processed && lane_field[l][5] && lane_field[l][4];
  end

  always_comb begin
    header_received = '0;
    for (int l = 0; l < 2; l++) begin
      if (lane_field[l][5] && !lane_field[l][4] && lane_field[l][3]) begin
        header_received[lane_field[l][2:0]] = processed;
      end
    end
  end

  assign credit_received = processed ? sideband[27:20] : '0;
  assign token_received = processed ? sideband[19:12] : '0;
  assign reserved_error = beat_valid && (sideband[31:30] != '0);

endmodule
