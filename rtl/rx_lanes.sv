// Receive side of one channel. The broadcast beat is registered at the
// partition edge, and the lane that names this channel (and is not a config
// lane) is followed through header, data 0, data 1 and token. Each flit that
// fits the sequence is written to landing straight from the input register,
// so data 1 is in its bank before its token is seen. Ring errors pulse one
// rx_error bit each, and the flit of an erroneous beat is not written.
module rx_lanes
  import crayfish_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [CHANNEL_BITS-1:0]       channel_id,
  input  logic                          clear,

  // broadcast beat
  input  logic                          link_rx_valid,
  input  logic [2*LANE_FIELD_BITS-1:0]  link_rx_lane,
  input  logic [2*FLIT_BITS-1:0]        link_rx_flit,
  input  logic [CHANNELS-1:0]           link_rx_token,

  // landing writes
  input  logic [SLOT_BITS-1:0]          expected_slot,
  output logic                          write_header,
  output logic                          write_data0,
  output logic                          write_data1,
  output logic [FLIT_BITS-1:0]          write_flit,
  output logic                          commit,

  output logic [3:0]                    rx_error
);

  // lane field bits
  localparam int FIELD_VALID = 5;
  localparam int FIELD_CONFIG = 4;
  localparam int FIELD_HEADER = 3;

  // header spacing, rule 2
  localparam int SPACING_BEATS = 5;

  // input register
  logic                         beat_valid;
  logic [2*LANE_FIELD_BITS-1:0] lane;
  logic [CHANNELS-1:0]          token_mask;
  logic [2*FLIT_BITS-1:0]       flit_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      lane <= '0;
      token_mask <= '0;
    end else begin
      beat_valid <= link_rx_valid;
      lane <= link_rx_lane;
      token_mask <= link_rx_token;
    end
  end

  // The flit pair is taken in every cycle, since link_rx_valid arrives too late for a clock
  // gate. It is read only in the cycle after a valid beat.
  always_ff @(posedge clk) begin
    flit_pair <= link_rx_flit;
  end

  // lane select
  logic                       beat;
  logic [1:0]                 mine;
  logic                       both;
  logic                       any;
  logic                       is_header;
  logic [SLOT_BITS-1:0]       header_slot;
  logic                       token;

  assign beat = beat_valid && !clear;

  for (genvar index = 0; index < 2; index++) begin : g_lane
    logic [LANE_FIELD_BITS-1:0] field;

    assign field = lane[index*LANE_FIELD_BITS +: LANE_FIELD_BITS];
    assign mine[index] = beat && field[FIELD_VALID] && !field[FIELD_CONFIG] && field[CHANNEL_BITS-1:0] == channel_id;
  end

  assign both = mine == 2'b11;
  assign any = mine != 2'b00;
  assign is_header = mine[0] ? lane[FIELD_HEADER] : lane[LANE_FIELD_BITS + FIELD_HEADER];
  assign write_flit = mine[0] ? flit_pair[FLIT_BITS-1:0] : flit_pair[2*FLIT_BITS-1:FLIT_BITS];
  assign header_slot = write_flit[HEADER_BITS +: SLOT_BITS];
  assign token = beat && token_mask[channel_id];

  // sequence state
  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_DATA0,
    EXPECT_DATA1
  } phase_t;

  phase_t     phase;
  logic       token_due;

  // accepted beats since the last header, held at four
  logic [2:0] spacing;

  logic sequence_error;
  logic slot_error;
  logic spacing_error;
  logic token_error;

  assign sequence_error = both || (any && is_header != (phase == EXPECT_HEADER));
  assign slot_error = any && !both && is_header && phase == EXPECT_HEADER && header_slot != expected_slot;
  assign spacing_error = any && is_header && spacing != 3'(SPACING_BEATS - 1);
  assign token_error = token != (beat && token_due);

  assign write_header = any && is_header && !(sequence_error || slot_error || spacing_error);
  assign write_data0 = any && !sequence_error && phase == EXPECT_DATA0;
  assign write_data1 = any && !sequence_error && phase == EXPECT_DATA1;
  assign commit = token && token_due;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase <= EXPECT_HEADER;
      token_due <= 1'b0;
      spacing <= 3'(SPACING_BEATS - 1);
    end else if (beat) begin
      token_due <= write_data1;

      if (write_header)
        phase <= EXPECT_DATA0;
      else if (write_data0)
        phase <= EXPECT_DATA1;
      else if (any)
        phase <= EXPECT_HEADER;

      if (any && is_header)
        spacing <= '0;
      else if (spacing != 3'(SPACING_BEATS - 1))
        spacing <= spacing + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_error <= '0;
    end else begin
      rx_error[ERROR_SEQUENCE] <= sequence_error;
      rx_error[ERROR_SLOT] <= slot_error;
      rx_error[ERROR_SPACING] <= spacing_error;
      rx_error[ERROR_TOKEN] <= token_error;
    end
  end

endmodule
