package crayfish_pkg;

  // slots per channel, set from the first synthesis count
  localparam int SLOTS = 48;
  localparam int SLOT_BITS = 6;
  localparam int COUNT_BITS = 7;

  localparam int CHANNELS = 8;
  localparam int CHANNEL_BITS = 3;

  // mesh store
  localparam int HEADER_BITS = 128;
  localparam int DATA_BITS = 512;

  // link beat
  localparam int FLIT_BITS = 256;
  localparam int SIDEBAND_BITS = 32;
  localparam int BEAT_BITS = 2 * FLIT_BITS + SIDEBAND_BITS;
  localparam int LANE_FIELD_BITS = 6;

  // hub flit queue entries per channel, also the partition's flit credits
  localparam int QUEUE_DEPTH = 4;

  // flit kinds on link_tx_kind
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_DATA0 = 2'd1;
  localparam logic [1:0] KIND_DATA1 = 2'd2;

  // rx_error bits
  localparam int ERROR_SEQUENCE = 0;
  localparam int ERROR_SLOT = 1;
  localparam int ERROR_SPACING = 2;
  localparam int ERROR_TOKEN = 3;

endpackage
