// Grants up to two lanes of each produced beat and keeps the far credit count,
// ring pointer and header spacing of every channel. A waiting config response
// takes lane 0, and the channel queue heads share the rest round robin. The
// header check uses flags registered in the previous cycle, and each count
// update is a select among values prepared from registers, so the grant feeds
// only select lines and the path stays flat.
module tx_arbiter
  import crayfish_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [COUNT_BITS-1:0] far_slots,
  input  logic                  produce,
  input  logic [CHANNELS-1:0]   channel_enable,

  // candidates
  input  logic                  response_valid,
  input  logic [CHANNELS-1:0]   head_valid,
  input  logic [1:0]            head_kind [CHANNELS],

  // credits from the far side
  input  logic [CHANNELS-1:0]   credit_received,
  output logic [CHANNELS-1:0]   credit_error,

  // grants
  output logic                  response_grant,
  output logic [CHANNELS-1:0]   lane0_grant,
  output logic [CHANNELS-1:0]   lane1_grant,
  output logic [SLOT_BITS-1:0]  ring_pointer [CHANNELS],

  // tokens for the beat being produced
  output logic [CHANNELS-1:0]   token_mask,
  output logic [CHANNELS-1:0]   token_sent
);

  localparam int HEADER_SPACING = 5;
  localparam int WAIT_BITS = $clog2(HEADER_SPACING);

  logic                  grant_enable;
  logic [CHANNELS-1:0]   head_is_header;
  logic [CHANNELS-1:0]   head_is_data1;
  logic [CHANNELS-1:0]   header_ready;
  logic [CHANNELS-1:0]   eligible;

  assign grant_enable = produce && !clear;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_eligible
    assign head_is_header[c] = (head_kind[c] == KIND_HEADER);
    assign head_is_data1[c] = (head_kind[c] == KIND_DATA1);
    assign eligible[c] = head_valid[c] && (!head_is_header[c] || (channel_enable[c] && header_ready[c]));
  end

  // round robin order
  // The eligible channels at or above the priority start fill the low half,
  // the ones below it the high half, so a plain lowest-first search over the
  // 16 positions follows the rotation.
  logic [CHANNELS-1:0]   above_start;
  logic [2*CHANNELS-1:0] ordered;
  logic [2*CHANNELS-1:0] prefix_one [5];
  logic [2*CHANNELS-1:0] prefix_two [5];
  logic [2*CHANNELS-1:0] first_position;
  logic [2*CHANNELS-1:0] second_position;
  logic [CHANNELS-1:0]   first_channel;
  logic [CHANNELS-1:0]   second_channel;

  assign ordered = {eligible & ~above_start, eligible & above_start};

  // log-depth scan of "at least one" and "at least two" set bits
  always_comb begin
    prefix_one[0] = ordered;
    prefix_two[0] = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 2 * CHANNELS; i++) begin
        if (i >= (1 << s)) begin
          prefix_one[s + 1][i] = prefix_one[s][i] | prefix_one[s][i - (1 << s)];
          prefix_two[s + 1][i] = prefix_two[s][i] | prefix_two[s][i - (1 << s)] | (prefix_one[s][i] & prefix_one[s][i - (1 << s)]);
        end else begin
          prefix_one[s + 1][i] = prefix_one[s][i];
          prefix_two[s + 1][i] = prefix_two[s][i];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2 * CHANNELS; i++) begin
      if (i == 0) begin
        first_position[i] = ordered[i];
        second_position[i] = 1'b0;
      end else begin
        first_position[i] = ordered[i] && !prefix_one[4][i - 1];
        second_position[i] = ordered[i] && prefix_one[4][i - 1] && !prefix_two[4][i - 1];
      end
    end
  end

  assign first_channel = first_position[CHANNELS-1:0] | first_position[2*CHANNELS-1:CHANNELS];
  assign second_channel = second_position[CHANNELS-1:0] | second_position[2*CHANNELS-1:CHANNELS];

  // lane grants
  logic [CHANNELS-1:0] grant;
  logic [CHANNELS-1:0] grant_header;
  logic [CHANNELS-1:0] last_grant;

  assign response_grant = grant_enable && response_valid;
  assign lane0_grant = (grant_enable && !response_valid) ? first_channel : '0;
  assign lane1_grant = !grant_enable ? '0 : (response_valid ? first_channel : second_channel);
  assign grant = lane0_grant | lane1_grant;
  assign grant_header = grant & head_is_header;
  assign last_grant = (lane1_grant != '0) ? lane1_grant : lane0_grant;

  // priority start moves past the last channel granted
  logic [CHANNELS-1:0] above_last;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_above
    assign above_last[c] = |(last_grant & CHANNELS'((1 << c) - 1));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      above_start <= '1;
    end else if (grant != '0) begin
      above_start <= above_last;
    end
  end

  // per-channel credit, ring pointer and spacing
  logic [COUNT_BITS-1:0] far_credit [CHANNELS];
  logic [WAIT_BITS-1:0]  header_wait [CHANNELS];
  logic [CHANNELS-1:0]   credit_error_next;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [COUNT_BITS-1:0] credit_plus;
    logic [COUNT_BITS-1:0] credit_minus;
    logic                  credit_nonzero;
    logic                  credit_above_one;
    logic                  credit_full;
    logic [SLOT_BITS-1:0]  ring_next;
    logic                  ring_last;
    logic                  wait_done;
    logic                  wait_ending;
    logic                  nonzero_next;
    logic                  wait_done_next;

    assign credit_plus = far_credit[c] + 1'b1;
    assign credit_minus = far_credit[c] - 1'b1;
    assign credit_nonzero = (far_credit[c] != '0);
    assign credit_above_one = (far_credit[c] > COUNT_BITS'(1));
    assign credit_full = (far_credit[c] == far_slots);
    assign ring_last = ({1'b0, ring_pointer[c]} + 1'b1 == far_slots);
    assign ring_next = ring_last ? '0 : ring_pointer[c] + 1'b1;
    assign wait_done = (header_wait[c] == '0);
    assign wait_ending = (header_wait[c] == WAIT_BITS'(1));

    assign credit_error_next[c] = credit_received[c] && !grant_header[c] && credit_full;

    always_comb begin
      case ({grant_header[c], credit_received[c]})
        2'b10: nonzero_next = credit_above_one;
        2'b01: nonzero_next = 1'b1;
        default: nonzero_next = credit_nonzero;
      endcase
    end

    assign wait_done_next = !grant_header[c] && (wait_done || (produce && wait_ending));

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        far_credit[c] <= far_slots;
        ring_pointer[c] <= '0;
        header_wait[c] <= '0;
        header_ready[c] <= (far_slots != '0);
      end else begin
        case ({grant_header[c], credit_received[c]})
          2'b10: far_credit[c] <= credit_minus;
          2'b01: far_credit[c] <= credit_full ? far_credit[c] : credit_plus;
          default: far_credit[c] <= far_credit[c];
        endcase
        if (grant_header[c]) begin
          ring_pointer[c] <= ring_next;
          header_wait[c] <= WAIT_BITS'(HEADER_SPACING - 1);
        end else if (produce && !wait_done) begin
          header_wait[c] <= header_wait[c] - 1'b1;
        end
        header_ready[c] <= nonzero_next && wait_done_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      credit_error <= '0;
    end else begin
      credit_error <= credit_error_next;
    end
  end

  // token goes in the next produced beat after data flit 1
  logic [CHANNELS-1:0] token_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      token_pending <= '0;
    end else if (produce) begin
      token_pending <= grant & head_is_data1;
    end
  end

  assign token_mask = token_pending;
  assign token_sent = grant_enable ? token_pending : '0;

endmodule
