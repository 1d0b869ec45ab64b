// Link restart handshake. In RESTART every produced beat is a restart beat,
// everything else received is discarded and link_clear holds the partitions'
// link state clear. We set our seen bit once a far restart beat was counted
// and every landing is empty, and we resume once a counted far beat with its
// seen bit has arrived and the PHY has taken one of our own beats with the
// seen bit. The epoch bit and its echo let us ignore beats of an earlier
// restart. A far beat without the seen bit after a counted one with it means
// the far side restarted again, so we restart again too.
module link_restart
  import crayfish_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // far restart beats
  input  logic                    restart_valid,
  input  logic                    restart_seen,
  input  logic [COUNT_BITS-1:0]   restart_slots,
  input  logic                    restart_epoch,
  input  logic                    restart_echo,

  // our restart beats taken by the PHY
  input  logic                    accepted_restart_seen,
  input  logic                    accepted_epoch,

  // partition status
  input  logic [4*CHANNELS-1:0]   rx_error,
  input  logic [CHANNELS-1:0]     rx_empty,
  input  logic [CHANNELS-1:0]     credit_error,

  // stores in flight
  input  logic [CHANNELS-1:0]     header_pushed,
  input  logic [CHANNELS-1:0]     token_sent,
  input  logic [CHANNELS-1:0]     header_received,
  input  logic [CHANNELS-1:0]     token_received,

  // state
  output logic                    running,
  output logic [CHANNELS-1:0]     running_copy,
  output logic                    link_clear,
  output logic                    own_seen,
  output logic                    own_epoch,
  output logic                    far_epoch,
  output logic [COUNT_BITS-1:0]   far_slots,

  // to the registers
  output logic [4*CHANNELS-1:0]   rx_error_collected,
  output logic                    far_restarted,
  output logic                    far_slots_error,
  output logic                    restart_entry,
  output logic [5:0]              restart_drops
);

  localparam int SLOTS_MIN = 32;
  localparam int SLOTS_MAX = 64;

  // Every received beat is ignored for this many cycles after reset release.
  // The epoch restarts at its reset value, so a far beat sent before the far
  // side heard our first restart beat could echo it and be counted. The PHY
  // latency both ways plus the far side's turnaround must stay below this.
  localparam int QUIET_CYCLES = 64;

  // partition status collection
  logic [CHANNELS-1:0] rx_empty_collected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_error_collected <= '0;
      rx_empty_collected <= '0;
    end else begin
      rx_error_collected <= rx_error;
      rx_empty_collected <= rx_empty;
    end
  end

  // quiet window after reset
  logic [6:0] quiet_count;
  logic       quiet;

  assign quiet = quiet_count != 7'(QUIET_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n)
      quiet_count <= '0;
    else if (quiet)
      quiet_count <= quiet_count + 1'b1;
  end

  // far restart beats
  logic heard;
  logic candidate;
  logic slots_in_range;
  logic counted;
  logic entry_counted;
  logic enter;
  logic again;
  logic entry;
  logic resume;
  logic seen;
  logic far_seen;
  logic own_taken;
  logic own_taken_now;

  assign heard = restart_valid && !quiet;
  assign candidate = !running && heard && (!restart_seen || (restart_echo == own_epoch));
  assign slots_in_range = (restart_slots >= COUNT_BITS'(SLOTS_MIN)) && (restart_slots <= COUNT_BITS'(SLOTS_MAX));
  assign counted = candidate && slots_in_range;
  assign far_slots_error = candidate && !slots_in_range;
  assign far_restarted = running && heard && !restart_seen;

  assign own_taken_now = accepted_restart_seen && (accepted_epoch == own_epoch);

  assign enter = running && (far_restarted || (rx_error_collected != '0) || (credit_error != '0));
  assign again = !running && far_seen && heard && !restart_seen;
  assign entry = enter || again;
  assign resume = !running && (far_seen || (counted && restart_seen)) && (own_taken || own_taken_now);

  // A partition's rx_empty covers the beats broadcast up to three cycles
  // earlier, so it is trusted from the fourth cycle of a restart, counting
  // the collection register.
  logic [1:0] settle_count;
  logic       settled;

  assign settled = (settle_count == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || entry) begin
      settle_count <= '0;
    end else if (!running && !settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign own_seen = seen && settled && (rx_empty_collected == '1);
  assign link_clear = !running;

  // The far restart beat that makes us restart is counted as well, since it
  // belongs to the far side's new restart.
  assign entry_counted = heard && !restart_seen && slots_in_range;

  // state
  always_ff @(posedge clk) begin
    // Reset release is itself an entry, so the first restart runs with
    // epoch 1 and is counted.
    if (!rst_n) begin
      running <= 1'b0;
      own_epoch <= 1'b1;
      seen <= 1'b0;
      far_seen <= 1'b0;
      own_taken <= 1'b0;
      far_epoch <= 1'b0;
      far_slots <= '0;
    end else if (entry) begin
      running <= 1'b0;
      own_epoch <= !own_epoch;
      seen <= entry_counted;
      far_seen <= 1'b0;
      own_taken <= 1'b0;
      if (entry_counted) begin
        far_epoch <= restart_epoch;
        far_slots <= restart_slots;
      end
    end else if (resume) begin
      running <= 1'b1;
    end else if (!running) begin
      if (counted) begin
        seen <= 1'b1;
        far_seen <= far_seen || restart_seen;
        far_epoch <= restart_epoch;
        far_slots <= restart_slots;
      end
      if (own_taken_now) begin
        own_taken <= 1'b1;
      end
    end
  end

  // One copy of running for each partition's receive valid (rx_beat), so that
  // each long wire to a partition has a register of its own in place of one
  // broadcast net.
  logic running_next;

  assign running_next = entry ? 1'b0 : (resume ? 1'b1 : running);

  // Registers start at arbitrary values in simulation, so the checks below
  // wait until a reset has been applied. Only assertions read the flag, and
  // synthesis removes it with them.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_applied <= 1'b1;
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_running
    select_copy u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (running_next),
      .q     (running_copy[c])
    );

    // every copy holds what running holds
    always_ff @(posedge clk) begin
      assert (!reset_applied || rst_n !== 1'b1 || running_copy[c] == running)
        else $error("link_restart: running copy %0d differs from running", c);
    end
  end

  // stores in flight, for the drop count
  // A channel has at most three stores between its header entering the hub
  // queue and its token leaving, and at most one received store without
  // its token.
  logic [1:0]          sent_in_flight [CHANNELS];
  logic [1:0]          sent_in_flight_next [CHANNELS];
  logic [CHANNELS-1:0] landing_in_flight;
  logic [CHANNELS-1:0] landing_in_flight_next;
  logic [5:0]          drops;

  always_comb begin
    drops = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      sent_in_flight_next[c] = sent_in_flight[c] + 2'(header_pushed[c]) - 2'(token_sent[c]);
      landing_in_flight_next[c] = header_received[c] || (landing_in_flight[c] && !token_received[c]);
      drops = drops + 6'(sent_in_flight[c]) + 6'(landing_in_flight[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      for (int c = 0; c < CHANNELS; c++) begin
        sent_in_flight[c] <= '0;
      end
      landing_in_flight <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        sent_in_flight[c] <= sent_in_flight_next[c];
      end
      landing_in_flight <= landing_in_flight_next;
    end
  end

  // The drops are summed a cycle after the entry, from the in-flight counts
  // that the entry cycle still updated, since header_pushed crosses the band
  // from the far partitions and leaves no time for the sum behind it.
  logic entry_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_held <= 1'b0;
      restart_entry <= 1'b1;
      restart_drops <= '0;
    end else begin
      entry_held <= entry;
      restart_entry <= entry_held;
      restart_drops <= entry_held ? drops : '0;
    end
  end

endmodule
