`timescale 1ns/1ps
// Self-checking top-level testbench of crayfish_sb, with a model of the far die behind the PHY
module crayfish_tb;

  import crayfish_pkg::*;

  localparam int TOKEN_LIMIT = 7;
  localparam int CREDIT_LIMIT = 5;
  localparam int CREDIT_BEATS = 3;
  localparam int BACKLOG_CYCLES = 2 * SLOTS + 8;
  localparam longint NEVER = -64'sd1000000;
  localparam logic [63:0] ID_VALUE = 64'h4352_4159_5342_0100;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0001;
  localparam logic [15:0] REG_ENABLE = 16'h0002;
  localparam logic [15:0] REG_ERRORS = 16'h0003;
  localparam logic [15:0] REG_DROPS = 16'h0004;
  localparam logic [15:0] REG_LINK = 16'h0005;
  localparam logic [15:0] REG_SENT = 16'h0010;
  localparam logic [15:0] REG_LANDED = 16'h0018;

  // addresses for the decode checks
  localparam logic [15:0] MAPPED_ADDRESSES [8] = '{REG_ID, REG_SCRATCH, REG_ENABLE, REG_ERRORS, REG_DROPS, REG_LINK, REG_SENT + 16'd3, REG_LANDED + 16'd6};
  localparam logic [15:0] UNMAPPED_ADDRESSES [9] = '{16'h0200, 16'h0201, 16'h0212, 16'h021a, 16'hfe01, 16'h8002, 16'haa03, 16'h5555, 16'hffff};

  // config response checks
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_SCRATCH = 2;
  localparam int CHECK_ENABLE = 3;

  // drop permissions of an expected store
  localparam int KEEP = 0;
  localparam int MAY_DROP_RESTART = 1;
  localparam int MAY_DROP_RESET = 2;

  // monitor view of the block's link state
  localparam int MONITOR_RESET = 0;
  localparam int MONITOR_RESTART = 1;
  localparam int MONITOR_RUN = 2;

  // far die link state
  localparam int FAR_OFF = 0;
  localparam int FAR_RESTART = 1;
  localparam int FAR_RUN = 2;

  // far flit sequence per channel
  localparam int SEND_IDLE = 0;
  localparam int SEND_DATA0 = 1;
  localparam int SEND_DATA1 = 2;
  localparam int SEND_TOKEN = 3;

  // injected ring errors
  localparam int INJECT_NONE = 0;
  localparam int INJECT_SEQUENCE = 1;
  localparam int INJECT_SLOT = 2;
  localparam int INJECT_SPACING = 3;
  localparam int INJECT_TOKEN_EXTRA = 4;
  localparam int INJECT_TOKEN_MISSING = 5;
  localparam int INJECT_CREDIT = 6;

  typedef struct {
    logic [HEADER_BITS-1:0] header;
    logic [DATA_BITS-1:0] data;
    int drop;
    longint token_cycle;
    bit after_shared;
  } store_t;

  typedef struct {
    int id;
    logic [1:0] operation;
    logic [15:0] address;
    logic [63:0] data;
    logic [7:0] tag;
    int check;
    logic [63:0] expected;
    bit answered;
    bit pair;
    bit force_send;
    bit use_file;
    logic [1:0] file_operation;
    logic [15:0] file_address;
    logic [7:0] file_tag;
  } request_t;

  // clock, reset and the block

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real period_ns = 0.943;

  logic [CHANNELS-1:0] mesh_in_valid = '0;
  logic [CHANNELS-1:0] mesh_in_ready;
  logic [CHANNELS*HEADER_BITS-1:0] mesh_in_header = '0;
  logic [CHANNELS*DATA_BITS-1:0] mesh_in_data = '0;
  logic [CHANNELS-1:0] mesh_out_valid;
  logic [CHANNELS-1:0] mesh_out_ready = '0;
  logic [CHANNELS*HEADER_BITS-1:0] mesh_out_header;
  logic [CHANNELS*DATA_BITS-1:0] mesh_out_data;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  crayfish_sb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mesh_in_valid   (mesh_in_valid),
    .mesh_in_ready   (mesh_in_ready),
    .mesh_in_header  (mesh_in_header),
    .mesh_in_data    (mesh_in_data),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_ready  (mesh_out_ready),
    .mesh_out_header (mesh_out_header),
    .mesh_out_data   (mesh_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clock period %0.3f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // run state

  string test_name = "workload";
  bit verbose = 1'b0;
  int unsigned seed = 0;
  int errors = 0;
  longint now = 0;
  longint watchdog_cycles = 100000;
  longint judge_from = 64'h7fff_ffff_ffff;
  int unsigned random_state = 32'h1f12_3bb5;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, phy_pkg::cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL %s: stopped after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [5:0] lane_field(logic [543:0] beat, int lane);
    return beat[512 + 6*lane +: 6];
  endfunction

  function automatic logic [255:0] lane_flit(logic [543:0] beat, int lane);
    return beat[256*lane +: 256];
  endfunction

  function automatic string store_name(store_t store);
    return $sformatf("header %h seq %0d", store.header, store.header[31:0]);
  endfunction

  // quiet windows: cycles in which every ready and valid output must be low
  longint quiet_from [$];
  longint quiet_to [$];

  function automatic bit in_quiet(longint cycle);
    foreach (quiet_from[i])
      if (cycle >= quiet_from[i] && cycle <= quiet_to[i])
        return 1'b1;
    return 1'b0;
  endfunction

  // mesh ingress side

  bit mesh_load [CHANNELS];
  int mesh_idle_percent = 0;
  bit reference_mode = 1'b0;
  store_t mesh_file [CHANNELS][$];
  bit in_busy [CHANNELS];
  store_t in_store [CHANNELS];
  store_t tx_expect [CHANNELS][$];
  store_t far_file [CHANNELS][$];
  request_t file_requests [$];
  int file_request_segment [$];
  int reference_segments = 0;
  int reference_segment = 0;
  int reference_count [2];
  int unsigned tx_sequence [CHANNELS];
  int unsigned rx_sequence [CHANNELS];
  longint accepted [CHANNELS];
  longint accepted_while_disabled [CHANNELS];

  function automatic store_t make_store(bit far_side, int channel);
    store_t store;
    for (int word = 0; word < DATA_BITS / 32; word++)
      store.data[32*word +: 32] = $urandom;
    store.header[127:96] = $urandom;
    store.header[95:64] = $urandom;
    store.header[63:56] = far_side ? 8'hb0 + 8'(channel) : 8'ha0 + 8'(channel);
    store.header[55:32] = 24'($urandom);
    if (far_side) begin
      store.header[31:0] = rx_sequence[channel];
      rx_sequence[channel]++;
    end else begin
      store.header[31:0] = tx_sequence[channel];
      tx_sequence[channel]++;
    end
    store.drop = KEEP;
    store.token_cycle = NEVER;
    store.after_shared = 1'b0;
    return store;
  endfunction

  // mesh egress side

  int out_ready_percent [CHANNELS];
  bit out_hold [CHANNELS];
  logic [HEADER_BITS-1:0] out_last_header [CHANNELS];
  logic [DATA_BITS-1:0] out_last_data [CHANNELS];
  longint ready_low_cycle [CHANNELS];
  store_t rx_expect [CHANNELS][$];
  longint free_cycles [CHANNELS][$];
  int credit_ahead [CHANNELS];
  longint presented [CHANNELS];
  longint taken [CHANNELS];
  longint extra_tokens [CHANNELS];
  int token_latency_max = 0;
  int shared_latency_max = 0;
  int shared_timed = 0;
  bit out_ready_script [CHANNELS][$];
  int credit_latency_max = 0;
  longint credit_check_after = 0;
  int stall_credits = 0;
  int stall_latency_max = 0;
  longint last_credit_freed [CHANNELS];
  int last_credit_latency [CHANNELS];
  bit rx_drop_window = 1'b0;
  int rx_drop_kind = MAY_DROP_RESTART;
  longint last_activity = 0;

  // throughput window
  bit window_open = 1'b0;
  longint window_start = 0;
  longint window_tokens = 0;
  longint window_taken = 0;

  // protocol monitor at the TX pins

  // cycles in which the PHY took a beat, and recent credits of each channel
  longint taken_cycles [$];
  longint history_freed [CHANNELS][$];
  longint history_pin [CHANNELS][$];

  // the last normal beat, and restarts that followed a grant at once
  int last_beat_flits = 0;
  bit last_beat_credit = 1'b0;
  bit last_beat_data1 = 1'b0;
  int entries_after_grant = 0;
  int entries_after_grant_credit = 0;
  int entries_after_grant_data1 = 0;

  // our own turnaround after a far clear restart beat in RUN
  bit time_turnaround = 1'b0;
  int turnaround_min = 1000;
  int turnaround_max = 0;
  int turnaround_count = 0;

  int monitor_state = MONITOR_RESET;
  longint monitor_beat = 0;
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  logic [543:0] previous_beat;
  longint beat_first_cycle = 0;
  bit valid_must_hold = 1'b0;
  longint valid_hold_until = -1;
  int monitor_phase [CHANNELS];
  longint monitor_token_due [CHANNELS];
  longint monitor_last_header [CHANNELS];
  int monitor_ring [CHANNELS];
  logic [HEADER_BITS-1:0] monitor_header [CHANNELS];
  logic [DATA_BITS-1:0] monitor_data [CHANNELS];
  longint tokens_sent [CHANNELS];
  bit spacing_exact [CHANNELS];
  longint spacing_checked = 0;
  bit header_timing = 1'b0;
  int header_delay_min = 1000;
  int header_delay_max = 0;
  int header_delay_count = 0;
  int monitor_far_slots = 48;
  bit monitor_epoch = 1'b0;
  bit monitor_epoch_known = 1'b0;
  bit monitor_go_taken = 1'b0;
  bit monitor_go_ever = 1'b0;
  longint monitor_restart_start = 0;
  longint monitor_resume_cycle = 0;
  int block_agains = 0;
  longint restart_entries = 0;
  logic [7:0] monitor_enable = 8'hff;
  logic [7:0] enable_next = 8'hff;
  int enable_tag = -1;
  logic [7:0] enable_value = 8'hff;
  longint tx_restart_drops = 0;
  longint expected_release = -1;
  longint reset_cut = NEVER;
  bit release_checked = 1'b1;

  // what the far die has shown on the RX pins
  longint shown_pin [$];
  logic [543:0] shown_beat [$];
  longint far_restart_pin [$];
  bit far_restart_epoch [$];
  bit far_restart_go [$];
  bit far_restart_echo [$];

  // far die

  int far_state = FAR_OFF;
  longint far_off_until = 0;
  int far_slots = 48;
  int far_slots_sent = 48;
  bit far_epoch = 1'b0;
  bit far_seen = 1'b0;
  bit far_got_go = 1'b0;
  bit far_sent_go = 1'b0;
  bit far_echo = 1'b0;
  int far_block_slots = 48;
  bit far_quiet = 1'b0;
  longint far_event_pin = NEVER;
  bit far_counts_drops = 1'b1;
  longint far_beat = 0;
  int far_ready_mode = 1;
  int far_gap = 0;
  int far_window_position = 0;
  int far_drop_position = 5;
  bit far_load [CHANNELS];
  store_t far_queue [CHANNELS][$];
  store_t far_current [CHANNELS];
  int far_phase [CHANNELS];
  longint far_last_header [CHANNELS];
  int far_credit [CHANNELS];
  int far_ring [CHANNELS];
  int far_round_robin = 0;
  int far_occupied [CHANNELS];
  int far_land_ring [CHANNELS];
  longint far_free_due [CHANNELS][$];
  int far_credit_owed [CHANNELS];
  int far_free_delay = 3;
  longint far_abandoned = 0;
  bit far_reserved_next = 1'b0;
  bit far_junk = 1'b0;
  int far_spacing_gap = 0;

  // far die quiet window after its own reset, and restarts again
  int far_quiet_cycles = 64;
  longint far_listen_from = 0;
  longint far_entry_cycle = 0;
  longint far_first_pin = NEVER;
  int far_ignored_seen = 0;
  int far_agains = 0;

  // data 1 of every other store held back, so its token meets the next header
  int far_data1_hold [CHANNELS];
  bit far_hold_this [CHANNELS];
  int far_hold_left [CHANNELS];
  longint far_token_pin [CHANNELS];
  bit far_gap_after_data1 [CHANNELS];

  // error injection
  int inject_kind = INJECT_NONE;
  int inject_channel = 0;
  int inject_step = 0;

  // config requester
  request_t request_queue [$];
  request_t request_wait [$];
  request_t reference_answers [$];
  int request_next_id = 0;
  logic [7:0] request_next_tag = 8'h00;
  logic [63:0] request_result [int];
  bit request_done [int];
  logic [63:0] scratch_model = '0;
  logic [7:0] enable_model = 8'hff;
  longint requests_answered = 0;

  // restart bookkeeping against RESTART_DROPS
  int drops_tolerance = 0;
  logic [63:0] errors_expected = '0;
  logic [63:0] errors_allowed = '0;

  // rx pins: beats already shown, far restart beats

  task automatic observe_rx_pins();
    logic [31:0] sideband;
    while (shown_pin.size() > 0 && shown_pin[0] <= now) begin
      sideband = shown_beat[0][543:512];
      if (sideband[28]) begin
        far_restart_pin.push_back(shown_pin[0]);
        far_restart_epoch.push_back(shown_beat[0][8]);
        far_restart_go.push_back(sideband[29]);
        far_restart_echo.push_back(shown_beat[0][9]);
        if (far_restart_pin.size() > 256) begin
          void'(far_restart_pin.pop_front());
          void'(far_restart_epoch.pop_front());
          void'(far_restart_go.pop_front());
          void'(far_restart_echo.pop_front());
        end
      end
      void'(shown_pin.pop_front());
      void'(shown_beat.pop_front());
    end
  endtask

  function automatic bit far_restart_shown(longint first_pin, longint end_pin, bit need_go, bit echo, bit epoch_match, bit epoch);
    foreach (far_restart_pin[i]) begin
      if (far_restart_pin[i] < first_pin || far_restart_pin[i] >= end_pin)
        continue;
      if (need_go && !(far_restart_go[i] && far_restart_echo[i] == echo))
        continue;
      if (epoch_match && far_restart_epoch[i] != epoch)
        continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // scoreboards

  task automatic match_tx(int channel, logic [HEADER_BITS-1:0] header, logic [DATA_BITS-1:0] data);
    while (tx_expect[channel].size() > 0 && tx_expect[channel][0].drop != KEEP
           && !(tx_expect[channel][0].header == header && tx_expect[channel][0].data == data)) begin
      if (tx_expect[channel][0].drop == MAY_DROP_RESTART)
        tx_restart_drops++;
      if (verbose)
        $display("trace %0d: TX channel %0d dropped %s", now, channel, store_name(tx_expect[channel][0]));
      void'(tx_expect[channel].pop_front());
    end
    if (tx_expect[channel].size() == 0) begin
      fail($sformatf("TX channel %0d: store sent that was never offered, header %h", channel, header));
      return;
    end
    if (tx_expect[channel][0].header != header) begin
      int found;
      found = -1;
      foreach (tx_expect[channel][i])
        if (found < 0 && tx_expect[channel][i].header == header)
          found = i;
      if (found < 0) begin
        fail($sformatf("TX channel %0d: expected %s, sent header %h that was never offered", channel, store_name(tx_expect[channel][0]), header));
        return;
      end
      fail($sformatf("TX channel %0d: %0d stores lost without a restart, first %s, then sent seq %0d", channel, found,
                     store_name(tx_expect[channel][0]), header[31:0]));
      repeat (found)
        void'(tx_expect[channel].pop_front());
    end
    if (tx_expect[channel][0].drop == MAY_DROP_RESET && now > reset_cut)
      fail($sformatf("TX channel %0d: %s taken before the reset that reached the block in cycle %0d, sent after it",
                     channel, store_name(tx_expect[channel][0]), reset_cut));
    if (tx_expect[channel][0].data != data) begin
      fail($sformatf("TX channel %0d: data torn for %s, expected %h seen %h", channel,
                     store_name(tx_expect[channel][0]), tx_expect[channel][0].data, data));
    end
    void'(tx_expect[channel].pop_front());
  endtask

  task automatic match_rx(int channel, logic [HEADER_BITS-1:0] header, logic [DATA_BITS-1:0] data);
    store_t expected;
    int latency;
    while (rx_expect[channel].size() > 0 && rx_expect[channel][0].drop != KEEP
           && !(rx_expect[channel][0].header == header && rx_expect[channel][0].data == data))
      void'(rx_expect[channel].pop_front());
    if (rx_expect[channel].size() == 0) begin
      fail($sformatf("mesh_out channel %0d: store presented that the far die never committed, header %h", channel, header));
      return;
    end
    if (rx_expect[channel][0].header != header) begin
      int found;
      found = -1;
      foreach (rx_expect[channel][i])
        if (found < 0 && rx_expect[channel][i].header == header)
          found = i;
      if (found < 0) begin
        fail($sformatf("mesh_out channel %0d: expected %s, presented header %h that the far die never committed", channel, store_name(rx_expect[channel][0]), header));
        return;
      end
      fail($sformatf("mesh_out channel %0d: %0d committed stores lost, first %s (token on the RX pins in cycle %0d), then presented seq %0d",
                     channel, found, store_name(rx_expect[channel][0]), rx_expect[channel][0].token_cycle, header[31:0]));
      repeat (found)
        void'(rx_expect[channel].pop_front());
    end
    expected = rx_expect[channel].pop_front();
    if (expected.drop == MAY_DROP_RESET && now > reset_cut)
      fail($sformatf("mesh_out channel %0d: %s committed before the reset that reached the block in cycle %0d, presented after it",
                     channel, store_name(expected), reset_cut));
    if (expected.data != data)
      fail($sformatf("mesh_out channel %0d: data torn for %s, expected %h seen %h", channel, store_name(expected), expected.data, data));
    // A store that may have waited behind a backlog of earlier backpressure is not timed.
    if (expected.token_cycle != NEVER && ready_low_cycle[channel] < expected.token_cycle - BACKLOG_CYCLES) begin
      latency = int'(now - expected.token_cycle);
      if (latency > token_latency_max)
        token_latency_max = latency;
      if (expected.after_shared) begin
        shared_timed++;
        if (latency > shared_latency_max)
          shared_latency_max = latency;
      end
      if (latency > TOKEN_LIMIT)
        fail($sformatf("mesh_out channel %0d: token to publish %0d cycles for %s, limit %0d", channel, latency, store_name(expected), TOKEN_LIMIT));
    end
  endtask

  // monitor of every cycle at the TX pins

  function automatic int beats_taken(longint first, longint last);
    int count;
    count = 0;
    for (int i = taken_cycles.size() - 1; i >= 0 && taken_cycles[i] >= first; i--)
      if (taken_cycles[i] <= last)
        count++;
    return count;
  endfunction

  // Under any tx_ready pattern a credit is on the pins by the cycle after the
  // PHY has taken three beats, counted from the cycle before the free, and
  // one beat later for each earlier credit of the channel still waiting in
  // the cycle of the free.
  task automatic check_credit(int channel, longint freed);
    int latency;
    int waiting;
    int taken_before;
    latency = int'(beat_first_cycle - freed);
    waiting = 0;
    foreach (history_freed[channel][i])
      if (history_freed[channel][i] < freed && history_pin[channel][i] > freed)
        waiting++;
    taken_before = beats_taken(freed - 1, beat_first_cycle - 2);
    if (taken_before > CREDIT_BEATS - 1 + waiting)
      fail($sformatf("TX channel %0d: free to credit %0d cycles, after the PHY took %0d beats from the cycle before the free with %0d earlier credits waiting, due after %0d",
                     channel, latency, taken_before, waiting, CREDIT_BEATS + waiting));
    history_freed[channel].push_back(freed);
    history_pin[channel].push_back(beat_first_cycle);
    if (history_freed[channel].size() > 32) begin
      void'(history_freed[channel].pop_front());
      void'(history_pin[channel].pop_front());
    end
    last_credit_freed[channel] = freed;
    last_credit_latency[channel] = latency;

    // the limit holds with the PHY's framing drops, not under longer stalls
    if (freed > credit_check_after) begin
      if (latency > credit_latency_max)
        credit_latency_max = latency;
      if (latency > CREDIT_LIMIT)
        fail($sformatf("TX channel %0d: free to credit %0d cycles, limit %0d", channel, latency, CREDIT_LIMIT));
    end else begin
      stall_credits++;
      if (latency > stall_latency_max)
        stall_latency_max = latency;
    end
  endtask

  // From a far clear restart beat on the RX pins in RUN, our first restart
  // beat is on the TX pins by the cycle after the PHY has taken three beats,
  // counted from the cycle after that far beat.
  task automatic check_turnaround();
    int turnaround;
    int taken_before;
    if (far_first_pin == NEVER || far_first_pin > beat_first_cycle) begin
      fail($sformatf("restart beat on the TX pins in cycle %0d before any far clear restart beat on the RX pins", beat_first_cycle));
      return;
    end
    turnaround = int'(beat_first_cycle - far_first_pin);
    taken_before = beats_taken(far_first_pin + 1, beat_first_cycle - 2);
    if (taken_before > CREDIT_BEATS - 1)
      fail($sformatf("first restart beat on the TX pins %0d cycles after the far clear restart beat on the RX pins, after the PHY took %0d beats, due after %0d",
                     turnaround, taken_before, CREDIT_BEATS));
    turnaround_count++;
    if (turnaround < turnaround_min)
      turnaround_min = turnaround;
    if (turnaround > turnaround_max)
      turnaround_max = turnaround;
  endtask

  task automatic monitor_restart_entry(logic [543:0] beat);
    if (monitor_state == MONITOR_RUN) begin
      longint lower;
      monitor_epoch = ~monitor_epoch;
      // at most three of the oldest unsent stores of a channel are lost, one waiting for its
      // token and two with their header in the four-entry hub queue
      for (int channel = 0; channel < CHANNELS; channel++) begin
        int marked = 0;
        foreach (tx_expect[channel][i]) begin
          if (marked == 3)
            break;
          if (tx_expect[channel][i].drop == KEEP)
            tx_expect[channel][i].drop = MAY_DROP_RESTART;
          marked++;
        end
      end
      lower = beat_first_cycle - 10;
      if (far_event_pin != NEVER && beat_first_cycle - far_event_pin < 400)
        lower = far_event_pin;
      for (int channel = 0; channel < CHANNELS; channel++)
        foreach (rx_expect[channel][i])
          if (rx_expect[channel][i].drop == KEEP && rx_expect[channel][i].token_cycle >= lower)
            rx_expect[channel][i].drop = MAY_DROP_RESTART;
      rx_drop_window = 1'b1;
      rx_drop_kind = MAY_DROP_RESTART;

      // The last normal beat was built after the link state fell, from the
      // grants of the cycle before, and still carries that cycle's credits.
      if (last_beat_flits > 0) begin
        entries_after_grant++;
        if (last_beat_credit)
          entries_after_grant_credit++;
        if (last_beat_data1)
          entries_after_grant_data1++;
      end
      if (time_turnaround)
        check_turnaround();
    end else begin
      monitor_epoch = 1'b1;
    end
    if (verbose)
      $display("trace %0d: block restart beat on TX pins (entry %0d, epoch %0d)", now, restart_entries + 1, monitor_epoch);
    monitor_state = MONITOR_RESTART;
    monitor_restart_start = beat_first_cycle;
    monitor_go_taken = 1'b0;
    monitor_go_ever = 1'b0;
    restart_entries++;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      free_cycles[channel].delete();
      credit_ahead[channel] = 0;
    end
  endtask

  // A far clear beat after a counted seen beat makes the block restart again
  // with the other epoch, within what the pins show as one restart.
  function automatic bit far_again_shown(longint first_pin, longint end_pin, bit echo);
    bit counted;
    counted = 1'b0;
    foreach (far_restart_pin[i]) begin
      if (far_restart_pin[i] < first_pin || far_restart_pin[i] >= end_pin)
        continue;
      if (far_restart_go[i] && far_restart_echo[i] == echo)
        counted = 1'b1;
      else if (!far_restart_go[i] && counted)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Cycles from a far beat on the RX pins to the last moment it can still
  // stop a resume that shows on the TX pins, with room for a PHY stall.
  function automatic int resume_margin();
    return (phy_pkg::ready_mode == 2 || phy_pkg::ready_hold_low > 0) ? 60 : 8;
  endfunction

  // the last far seen beat with our epoch before the resume has no far clear beat after it
  function automatic bit resume_justified(longint first_pin, longint resume_pin, int margin, bit echo);
    bit counted;
    counted = 1'b0;
    foreach (far_restart_pin[i]) begin
      if (far_restart_pin[i] < first_pin || far_restart_pin[i] >= resume_pin)
        continue;
      if (far_restart_go[i] && far_restart_echo[i] == echo)
        counted = 1'b1;
      else if (!far_restart_go[i] && far_restart_pin[i] < resume_pin - margin)
        counted = 1'b0;
    end
    return counted;
  endfunction

  task automatic monitor_restart_again(logic [543:0] beat);
    if (!far_again_shown(monitor_restart_start - 40, beat_first_cycle, monitor_epoch))
      fail($sformatf("TX restart beat: epoch changed to %0d within a restart, with no far clear beat after a far seen beat that echoed %0d",
                     beat[8], monitor_epoch));
    if (verbose)
      $display("trace %0d: block restarts again (entry %0d, epoch %0d)", now, restart_entries + 1, beat[8]);
    monitor_epoch = beat[8];
    monitor_restart_start = beat_first_cycle;
    monitor_go_taken = 1'b0;
    monitor_go_ever = 1'b0;
    restart_entries++;
    block_agains++;
  endtask

  task automatic monitor_restart_beat(logic [543:0] beat);
    logic [31:0] sideband;
    sideband = beat[543:512];
    if (monitor_state != MONITOR_RESTART)
      monitor_restart_entry(beat);
    else if (beat[8] != monitor_epoch)
      monitor_restart_again(beat);
    if (sideband[27:0] != '0 || sideband[31:30] != 2'b00)
      fail($sformatf("TX restart beat: sideband %h, expected only bits 28 and 29", sideband));
    if (beat[511:256] != '0)
      fail("TX restart beat: lane 1 flit not zero");
    if (beat[6:0] != 7'(SLOTS) || beat[7] != 1'b0 || beat[255:10] != '0)
      fail($sformatf("TX restart beat: lane 0 flit %h, SLOTS field %0d expected %0d", beat[255:0], beat[6:0], SLOTS));
    if (beat[8] != monitor_epoch)
      fail($sformatf("TX restart beat: epoch %0d, expected %0d", beat[8], monitor_epoch));
    if (sideband[29]) begin
      if (!far_restart_shown(monitor_restart_start - 40, beat_first_cycle, 1'b0, 1'b0, 1'b1, beat[9]))
        fail($sformatf("TX restart beat: bit 29 with echo %0d, and no far restart beat of that epoch was received", beat[9]));
      monitor_go_ever = 1'b1;
    end
  endtask

  task automatic monitor_resume();
    if (!monitor_go_ever)
      fail("TX: normal beat after a restart, but no restart beat with bit 29 was taken by the PHY");
    if (!far_restart_shown(monitor_restart_start - 40, beat_first_cycle, 1'b1, monitor_epoch, 1'b0, 1'b0))
      fail("TX: resumed before a far restart beat with bit 29 and our epoch as echo was received");
    else if (!resume_justified(monitor_restart_start - 40, beat_first_cycle, resume_margin(), monitor_epoch))
      fail($sformatf("TX: resumed in cycle %0d on a far seen beat that a later far clear beat had replaced", beat_first_cycle));
    if (verbose)
      $display("trace %0d: block resumed, first normal beat in cycle %0d", now, beat_first_cycle);
    monitor_state = MONITOR_RUN;
    monitor_resume_cycle = beat_first_cycle;
    far_counts_drops = 1'b1;
    monitor_far_slots = far_slots_sent;
    rx_drop_window = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      monitor_phase[channel] = SEND_IDLE;
      monitor_token_due[channel] = -1;
      monitor_last_header[channel] = NEVER;
      monitor_ring[channel] = 0;
      while (free_cycles[channel].size() > 0 && free_cycles[channel][0] < beat_first_cycle - 3)
        void'(free_cycles[channel].pop_front());
    end
  endtask

  // cycles from mesh_in to the header on the TX pins, on an otherwise idle link
  task automatic time_header(int channel, logic [HEADER_BITS-1:0] header);
    foreach (tx_expect[channel][i]) begin
      if (tx_expect[channel][i].header == header) begin
        int delay;
        delay = int'(beat_first_cycle - tx_expect[channel][i].token_cycle);
        header_delay_count++;
        if (delay < header_delay_min)
          header_delay_min = delay;
        if (delay > header_delay_max)
          header_delay_max = delay;
        return;
      end
    end
  endtask

  task automatic monitor_normal_beat(logic [543:0] beat, longint cycle);
    logic [31:0] sideband;
    bit [CHANNELS-1:0] used;
    sideband = beat[543:512];
    if (monitor_state == MONITOR_RESET) begin
      fail("TX: normal beat after reset before any restart beat");
      return;
    end
    if (monitor_state == MONITOR_RESTART)
      monitor_resume();
    if (sideband[31:30] != 2'b00)
      fail($sformatf("TX beat: reserved sideband bits 31:30 are %b", sideband[31:30]));

    // tokens of data 1 in the previous beat
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (monitor_token_due[channel] == monitor_beat) begin
        if (!sideband[12 + channel]) begin
          fail($sformatf("TX channel %0d: no token in the beat after data 1 (rule 4)", channel));
        end else begin
          tokens_sent[channel]++;
          last_activity = now;
          if (window_open)
            window_tokens++;
          match_tx(channel, monitor_header[channel], monitor_data[channel]);
        end
        monitor_token_due[channel] = -1;
      end else if (sideband[12 + channel]) begin
        fail($sformatf("TX channel %0d: token without data 1 in the previous beat (rule 4)", channel));
      end
    end

    // credits against freed landing slots
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!sideband[20 + channel])
        continue;
      if (verbose)
        $display("trace %0d: TX credit channel %0d in a beat first on the pins in cycle %0d, %0d freed slots waiting", now, channel,
                 beat_first_cycle, free_cycles[channel].size());
      if (free_cycles[channel].size() == 0) begin
        fail($sformatf("TX channel %0d: credit in the beat first on the pins in cycle %0d, before its store was presented on mesh_out", channel, beat_first_cycle));
        credit_ahead[channel]++;
      end else begin
        check_credit(channel, free_cycles[channel].pop_front());
      end
    end

    // lanes
    used = '0;
    enable_next = monitor_enable;
    last_beat_flits = 0;
    last_beat_data1 = 1'b0;
    last_beat_credit = sideband[27:20] != '0;
    if (lane_field(beat, 1) != '0 && !lane_field(beat, 0)[5])
      fail("TX beat: lane 1 used while lane 0 is empty");
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0] field;
      logic [255:0] flit;
      int channel;
      field = lane_field(beat, lane);
      flit = lane_flit(beat, lane);
      channel = int'(field[2:0]);
      if (!field[5]) begin
        if (field != '0 || flit != '0)
          fail($sformatf("TX lane %0d: empty lane with field %b and a nonzero flit", lane, field));
        continue;
      end
      if (field[4]) begin
        if (lane != 0)
          fail("TX: config response in lane 1");
        if (field[3:0] != '0 || flit[255:90] != '0 || flit[89] != 1'b1)
          fail($sformatf("TX config lane: field %b flit %h", field, flit));
        if (flit[89:88] == 2'd3 && flit[79:64] == REG_ENABLE && int'(flit[87:80]) == enable_tag) begin
          enable_next = flit[7:0];
          enable_tag = -1;
          if (verbose)
            $display("trace %0d: CHANNEL_ENABLE write response %h in the beat first on the pins in cycle %0d", now, flit[7:0], beat_first_cycle);
        end
        continue;
      end
      if (used[channel])
        fail($sformatf("TX channel %0d: both lanes in one beat (rule 1)", channel));
      used[channel] = 1'b1;
      last_beat_flits++;
      case (monitor_phase[channel])
        SEND_IDLE: begin
          if (!field[3]) begin
            fail($sformatf("TX channel %0d: data flit where a header is due", channel));
            continue;
          end
          if (monitor_beat - monitor_last_header[channel] < 5)
            fail($sformatf("TX channel %0d: header %0d beats after the previous one (rule 2)", channel, monitor_beat - monitor_last_header[channel]));
          // a channel with stores staged and credits in hand sends a header every fifth beat
          if (spacing_exact[channel] && monitor_last_header[channel] != NEVER) begin
            spacing_checked++;
            if (monitor_beat - monitor_last_header[channel] != 5)
              fail($sformatf("TX channel %0d: header %0d beats after the previous one at the top rate, expected exactly 5", channel,
                             monitor_beat - monitor_last_header[channel]));
          end
          if (header_timing)
            time_header(channel, flit[127:0]);
          if (!monitor_enable[channel])
            fail($sformatf("TX channel %0d: header in a beat (first on the pins in cycle %0d) after the beat with the response that disabled the channel",
                           channel, beat_first_cycle));
          if (int'(flit[133:128]) != monitor_ring[channel])
            fail($sformatf("TX channel %0d: header names slot %0d, ring order needs %0d of %0d (rule 3)", channel, flit[133:128], monitor_ring[channel], monitor_far_slots));
          if (flit[255:134] != '0)
            fail($sformatf("TX channel %0d: header bits 255:134 not zero", channel));
          monitor_ring[channel] = (monitor_ring[channel] + 1) % monitor_far_slots;
          monitor_last_header[channel] = monitor_beat;
          monitor_header[channel] = flit[127:0];
          monitor_phase[channel] = SEND_DATA0;
        end
        SEND_DATA0: begin
          if (field[3])
            fail($sformatf("TX channel %0d: header where data 0 is due", channel));
          monitor_data[channel][255:0] = flit;
          monitor_phase[channel] = SEND_DATA1;
        end
        default: begin
          if (field[3])
            fail($sformatf("TX channel %0d: header where data 1 is due", channel));
          monitor_data[channel][511:256] = flit;
          monitor_phase[channel] = SEND_IDLE;
          last_beat_data1 = 1'b1;
          monitor_token_due[channel] = monitor_beat + 1;
        end
      endcase
    end
    monitor_enable = enable_next;
  endtask

  task automatic monitor_pins();
    while (phy_pkg::tx_pin_cycle.size() > 0) begin
      longint cycle;
      logic valid;
      logic ready;
      logic [543:0] beat;
      cycle = phy_pkg::tx_pin_cycle.pop_front();
      valid = phy_pkg::tx_pin_valid.pop_front();
      ready = phy_pkg::tx_pin_ready.pop_front();
      beat = phy_pkg::tx_pin_beat.pop_front();
      if (cycle < judge_from)
        continue;

      if (in_quiet(cycle) && valid !== 1'b0)
        fail($sformatf("tx_valid high in cycle %0d, inside reset or scan shift", cycle));
      if (cycle == expected_release && valid !== 1'b1)
        fail($sformatf("tx_valid low in cycle %0d, the first cycle after reset", cycle));
      if (cycle == expected_release && valid === 1'b1 && !beat[540])
        fail("first beat after reset is not a restart beat");
      if (valid_must_hold && (valid_hold_until < 0 || cycle < valid_hold_until) && valid !== 1'b1)
        fail($sformatf("tx_valid low in cycle %0d while the block runs", cycle));
      if (valid === 1'b1 && !in_quiet(cycle))
        valid_must_hold = 1'b1;
      if (previous_valid && !previous_ready && !in_quiet(cycle) && !in_quiet(cycle - 1)) begin
        if (valid !== 1'b1 || beat != previous_beat)
          fail($sformatf("TX beat changed in cycle %0d while tx_ready was low", cycle));
      end
      if (valid === 1'b1 && !(previous_valid && !previous_ready))
        beat_first_cycle = cycle;
      previous_valid = (valid === 1'b1) && !in_quiet(cycle);
      previous_ready = (ready === 1'b1);
      previous_beat = beat;

      if (valid === 1'b1 && ready === 1'b1 && !in_quiet(cycle)) begin
        taken_cycles.push_back(cycle);
        if (taken_cycles.size() > 2048)
          void'(taken_cycles.pop_front());
        if (beat[540])
          monitor_restart_beat(beat);
        else
          monitor_normal_beat(beat, cycle);
        if (beat[540] && beat[541])
          monitor_go_taken = 1'b1;
        monitor_beat++;
      end
    end
  endtask

  // far die: receive

  task automatic far_enter_restart(bit count_drops);
    far_state = FAR_RESTART;
    far_entry_cycle = now;
    far_first_pin = 64'h7fff_ffff_ffff;
    far_epoch = ~far_epoch;
    far_seen = 1'b0;
    far_got_go = 1'b0;
    far_sent_go = 1'b0;
    far_quiet = 1'b0;
    inject_kind = INJECT_NONE;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (far_phase[channel] != SEND_IDLE && count_drops) begin
        far_abandoned++;
        if (verbose)
          $display("trace %0d: far die abandons %s on channel %0d", now, store_name(far_current[channel]), channel);
      end
      far_phase[channel] = SEND_IDLE;
      far_occupied[channel] = 0;
      far_free_due[channel].delete();
      far_credit_owed[channel] = 0;
    end
    while (request_wait.size() > 0)
      request_queue.push_front(request_wait.pop_back());
  endtask

  task automatic far_count_restart(logic [543:0] beat);
    bit go;
    go = beat[541];
    if (go && beat[9] != far_epoch)
      return;
    if (int'(beat[6:0]) != SLOTS)
      fail($sformatf("far die: block advertises SLOTS %0d, expected %0d", beat[6:0], SLOTS));
    far_seen = 1'b1;
    far_block_slots = int'(beat[6:0]);
    far_echo = beat[8];
    if (go)
      far_got_go = 1'b1;
  endtask

  task automatic far_check_resume();
    if (far_state == FAR_RESTART && far_got_go && far_sent_go) begin
      far_state = FAR_RUN;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        far_credit[channel] = far_block_slots;
        far_ring[channel] = 0;
        far_land_ring[channel] = 0;
        far_last_header[channel] = NEVER;
        far_phase[channel] = SEND_IDLE;
      end
    end
  endtask

  task automatic far_config_response(logic [255:0] flit);
    request_t request;
    if (request_wait.size() == 0) begin
      fail($sformatf("far die: config response with no request outstanding, flit %h", flit[89:0]));
      return;
    end
    request = request_wait.pop_front();
    if (request.use_file) begin
      if (flit[89:88] != request.file_operation || flit[87:80] != request.file_tag || flit[79:64] != request.file_address
          || flit[63:0] != request.expected)
        fail($sformatf("config response: expected op %0d tag %h address %h data %h, seen op %0d tag %h address %h data %h",
                       request.file_operation, request.file_tag, request.file_address, request.expected,
                       flit[89:88], flit[87:80], flit[79:64], flit[63:0]));
    end else begin
      logic [63:0] expected;
      if (flit[89:88] != request.operation + 2'd2 || flit[87:80] != request.tag || flit[79:64] != request.address)
        fail($sformatf("config response: expected op %0d tag %h address %h, seen op %0d tag %h address %h",
                       request.operation + 2'd2, request.tag, request.address, flit[89:88], flit[87:80], flit[79:64]));
      expected = request.expected;
      case (request.check)
        CHECK_SCRATCH: begin
          if (request.operation == 2'd1)
            scratch_model = request.data;
          expected = scratch_model;
        end
        CHECK_ENABLE: begin
          if (request.operation == 2'd1)
            enable_model = request.data[7:0];
          expected = {56'd0, enable_model};
        end
        default: ;
      endcase
      if (request.check != CHECK_NONE && flit[63:0] != expected)
        fail($sformatf("config response at address %h: data %h, expected %h", request.address, flit[63:0], expected));
    end
    request_result[request.id] = flit[63:0];
    request_done[request.id] = 1'b1;
    requests_answered++;
  endtask

  function automatic bit beat_has_stores(logic [543:0] beat);
    for (int lane = 0; lane < 2; lane++)
      if (lane_field(beat, lane)[5] && !lane_field(beat, lane)[4])
        return 1'b1;
    return beat[531:524] != '0;
  endfunction

  task automatic far_receive(logic [543:0] beat);
    logic [31:0] sideband;
    sideband = beat[543:512];
    if (far_state == FAR_OFF)
      return;
    if (sideband[28]) begin
      if (far_state == FAR_RUN) begin
        if (!sideband[29]) begin
          far_enter_restart(far_counts_drops);
          far_count_restart(beat);
        end
      end else begin
        // a clear beat after a counted seen beat means the block restarted again
        if (!sideband[29] && far_got_go) begin
          far_agains++;
          if (verbose)
            $display("trace %0d: far die restarts again on a clear beat after a counted seen beat", now);
          far_enter_restart(1'b0);
        end
        far_count_restart(beat);
      end
      return;
    end
    if (far_state != FAR_RUN) begin
      // The block may only send stores once the far die has taken its seen
      // beat, unless the far die restarted after the block resumed.
      if (far_state == FAR_RESTART && beat_has_stores(beat) && now - phy_pkg::link_latency >= monitor_resume_cycle
          && far_first_pin + resume_margin() < monitor_resume_cycle && monitor_state == MONITOR_RUN)
        fail($sformatf("far die: stores of a beat taken in cycle %0d arrive in its restart, whose first beat was on the RX pins in cycle %0d, before the block resumed in cycle %0d",
                       now - phy_pkg::link_latency, far_first_pin, monitor_resume_cycle));
      return;
    end
    for (int lane = 0; lane < 2; lane++) begin
      logic [5:0] field;
      int channel;
      field = lane_field(beat, lane);
      channel = int'(field[2:0]);
      if (!field[5])
        continue;
      if (field[4]) begin
        far_config_response(lane_flit(beat, lane));
        continue;
      end
      if (field[3]) begin
        if (int'(lane_flit(beat, lane)[133:128]) != far_land_ring[channel])
          fail($sformatf("far die channel %0d: header names slot %0d, its landing expects slot %0d", channel,
                         lane_flit(beat, lane)[133:128], far_land_ring[channel]));
        far_land_ring[channel] = (far_land_ring[channel] + 1) % far_slots;
        if (far_occupied[channel] >= far_slots)
          fail($sformatf("far die channel %0d: header with all %0d far slots in use (credit overrun)", channel, far_slots));
        far_occupied[channel]++;
      end
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sideband[12 + channel])
        far_free_due[channel].push_back(now + far_free_delay);
      if (sideband[20 + channel]) begin
        far_credit[channel]++;
        if (far_credit[channel] > far_block_slots)
          fail($sformatf("far die channel %0d: credit takes the count to %0d, above the block's SLOTS %0d", channel, far_credit[channel], far_block_slots));
      end
    end
  endtask

  // far die: transmit

  function automatic logic [5:0] store_field(bit header, int channel);
    return {1'b1, 1'b0, header, 3'(channel)};
  endfunction

  task automatic far_place(ref logic [543:0] beat, input int lane, input logic [5:0] field, input logic [255:0] flit);
    beat[512 + 6*lane +: 6] = field;
    beat[256*lane +: 256] = flit;
  endtask

  function automatic bit header_ready(int channel);
    return far_phase[channel] == SEND_IDLE && far_queue[channel].size() > 0
           && far_credit[channel] > 0 && far_beat - far_last_header[channel] >= 5;
  endfunction

  // an armed injection keeps its channel from starting stores of its own
  function automatic bit header_allowed(int channel);
    return header_ready(channel) && !(inject_kind != INJECT_NONE && channel == inject_channel);
  endfunction

  task automatic far_flit(ref logic [543:0] beat, input int lane, input int channel);
    logic [255:0] flit;
    case (far_phase[channel])
      SEND_IDLE: begin
        far_current[channel] = far_queue[channel].pop_front();
        flit = '0;
        flit[127:0] = far_current[channel].header;
        flit[133:128] = 6'(far_ring[channel]);
        far_ring[channel] = (far_ring[channel] + 1) % far_block_slots;
        far_credit[channel]--;
        far_last_header[channel] = far_beat;
        far_place(beat, lane, store_field(1'b1, channel), flit);
        far_phase[channel] = SEND_DATA0;
        far_current[channel].after_shared = (far_token_pin[channel] == now + phy_pkg::link_latency);
        far_hold_left[channel] = far_hold_this[channel] ? far_data1_hold[channel] : 0;
        if (verbose)
          $display("trace %0d: far die header channel %0d slot %0d %s in beat %0d lane %0d, RX pins in cycle %0d", now, channel,
                   flit[133:128], store_name(far_current[channel]), far_beat, lane, now + phy_pkg::link_latency);
      end
      SEND_DATA0: begin
        far_place(beat, lane, store_field(1'b0, channel), far_current[channel].data[255:0]);
        far_phase[channel] = SEND_DATA1;
      end
      default: begin
        if (verbose)
          $display("trace %0d: far die data 1 channel %0d in beat %0d lane %0d", now, channel, far_beat, lane);
        far_hold_this[channel] = !far_hold_this[channel];
        far_place(beat, lane, store_field(1'b0, channel), far_current[channel].data[511:256]);
        far_phase[channel] = SEND_TOKEN;
        if (far_gap_after_data1[channel]) begin
          far_gap = 1;
          far_gap_after_data1[channel] = 1'b0;
        end
      end
    endcase
  endtask

  function automatic bit flit_allowed(int channel);
    return far_phase[channel] == SEND_DATA0 || (far_phase[channel] == SEND_DATA1 && far_hold_left[channel] == 0)
           || header_allowed(channel);
  endfunction

  task automatic far_tokens(ref logic [543:0] beat, input longint pin);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (far_phase[channel] != SEND_TOKEN)
        continue;
      beat[524 + channel] = 1'b1;
      far_token_pin[channel] = pin;
      far_current[channel].token_cycle = pin;
      if (verbose)
        $display("trace %0d: far die token channel %0d %s on RX pins in cycle %0d", now, channel, store_name(far_current[channel]), pin);
      far_current[channel].drop = rx_drop_window ? rx_drop_kind : KEEP;
      if (!reference_mode)
        rx_expect[channel].push_back(far_current[channel]);
      far_phase[channel] = SEND_IDLE;
    end
  endtask

  task automatic far_fill(ref logic [543:0] beat, input int first_lane, input bit [CHANNELS-1:0] used_in);
    bit [CHANNELS-1:0] used;
    int lane;
    int start;
    used = used_in;
    lane = first_lane;
    start = far_round_robin;
    for (int step = 0; step < CHANNELS && lane < 2; step++) begin
      int channel;
      channel = (start + step) % CHANNELS;
      if (used[channel] || !flit_allowed(channel))
        continue;
      far_flit(beat, lane, channel);
      used[channel] = 1'b1;
      lane++;
      far_round_robin = (channel + 1) % CHANNELS;
    end
  endtask

  function automatic logic [255:0] request_flit(request_t request);
    logic [255:0] flit;
    flit = '0;
    flit[63:0] = request.data;
    flit[79:64] = request.address;
    flit[87:80] = request.tag;
    flit[89:88] = request.operation;
    return flit;
  endfunction

  task automatic far_requests(ref logic [543:0] beat, ref int lane);
    request_t request;
    if (request_queue.size() == 0)
      return;
    if (request_wait.size() >= 4 && !request_queue[0].force_send)
      return;
    request = request_queue.pop_front();
    far_place(beat, 0, 6'b110000, request_flit(request));
    lane = 1;
    if (request.answered)
      request_wait.push_back(request);
    if (request.pair && request_queue.size() > 0) begin
      request = request_queue.pop_front();
      far_place(beat, 1, 6'b110000, request_flit(request));
      lane = 2;
      if (request.answered)
        request_wait.push_back(request);
    end
  endtask

  // the error beat of an injection, then empty beats until the block restarts
  task automatic far_inject(ref logic [543:0] beat, input longint pin);
    int channel;
    bit [CHANNELS-1:0] used;
    channel = inject_channel;
    used = '0;
    used[channel] = 1'b1;
    if (inject_kind == INJECT_TOKEN_MISSING && inject_step == 3)
      far_phase[channel] = SEND_DATA0;
    far_tokens(beat, pin);
    case (inject_kind)
      INJECT_SEQUENCE, INJECT_TOKEN_EXTRA, INJECT_SLOT, INJECT_CREDIT: begin
        // wait for the channel to finish its store, then one beat without flits
        if (inject_step == 0) begin
          if (far_phase[channel] == SEND_IDLE || inject_kind == INJECT_CREDIT)
            inject_step = 1;
          else
            far_fill(beat, 0, '0);
          return;
        end
        if (inject_kind == INJECT_SEQUENCE)
          far_place(beat, 0, store_field(1'b0, channel), {8{32'hdead_beef}});
        if (inject_kind == INJECT_TOKEN_EXTRA) begin
          beat[524 + channel] = 1'b1;
          extra_tokens[channel]++;
        end
        if (inject_kind == INJECT_CREDIT)
          beat[532 + channel] = 1'b1;
        if (inject_kind == INJECT_SLOT) begin
          if (!header_ready(channel))
            return;
          far_flit(beat, 0, channel);
          beat[133:128] = 6'((far_ring[channel] + 2) % far_block_slots);
        end
      end
      INJECT_SPACING, INJECT_TOKEN_MISSING: begin
        case (inject_step)
          0: begin
            if (!header_ready(channel)) begin
              far_fill(beat, 0, '0);
              return;
            end
            far_flit(beat, 0, channel);
            far_fill(beat, 1, used);
            inject_step = 1;
            return;
          end
          1: begin
            far_flit(beat, 0, channel);
            far_fill(beat, 1, used);
            inject_step = 2;
            return;
          end
          2: begin
            // data 1 alone, so that the next beat owes no other token
            far_flit(beat, 0, channel);
            inject_step = 3;
            return;
          end
          3: begin
            if (inject_kind == INJECT_SPACING) begin
              inject_step = 4;
              far_gap = 2;
              return;
            end
          end
          default: begin
            // header four beats after the last, across two idle cycles
            far_queue[channel].push_front(make_store(1'b1, channel));
            far_last_header[channel] = NEVER;
            far_credit[channel] = far_credit[channel] + 1;
            far_flit(beat, 0, channel);
          end
        endcase
      end
      default: ;
    endcase
    far_quiet = 1'b1;
    far_event_pin = pin;
    inject_kind = INJECT_NONE;
  endtask

  task automatic far_transmit();
    logic [543:0] beat;
    longint pin;
    int lane;
    bit [CHANNELS-1:0] holding;
    beat = '0;
    for (int channel = 0; channel < CHANNELS; channel++)
      holding[channel] = far_phase[channel] == SEND_DATA1;
    pin = now + phy_pkg::link_latency;
    if (far_state == FAR_RESTART) begin
      if (far_first_pin > pin)
        far_first_pin = pin;
      beat[540] = 1'b1;
      beat[541] = far_seen;
      beat[6:0] = 7'(far_slots);
      beat[8] = far_epoch;
      beat[9] = far_seen ? far_echo : 1'b0;
      far_slots_sent = far_slots;
      if (far_seen)
        far_sent_go = 1'b1;
    end else if (far_quiet) begin
      // empty beats only
    end else if (inject_kind != INJECT_NONE) begin
      far_inject(beat, pin);
    end else begin
      far_tokens(beat, pin);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (far_credit_owed[channel] > 0) begin
          beat[532 + channel] = 1'b1;
          far_credit_owed[channel]--;
        end
      end
      lane = 0;
      far_requests(beat, lane);
      if (lane < 2)
        far_fill(beat, lane, '0);
      // receivers ignore everything in a lane whose valid bit is clear
      if (far_junk) begin
        for (int junk_lane = 0; junk_lane < 2; junk_lane++) begin
          if (!beat[512 + 6*junk_lane + 5]) begin
            beat[512 + 6*junk_lane +: 5] = 5'(next_random());
            for (int word = 0; word < 8; word++)
              beat[256*junk_lane + 32*word +: 32] = next_random();
          end
        end
      end
      if (far_reserved_next) begin
        beat[543] = 1'b1;
        far_reserved_next = 1'b0;
      end
    end
    phy_pkg::rx_due.push_back(pin);
    phy_pkg::rx_beat_queue.push_back(beat);
    shown_pin.push_back(pin);
    shown_beat.push_back(beat);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (holding[channel] && far_hold_left[channel] > 0)
        far_hold_left[channel]--;
    far_beat++;
    far_check_resume();
  endtask

  function automatic bit far_ready_now();
    bit ready;
    int unsigned value;
    value = next_random();
    if (far_window_position == 0)
      far_drop_position = 1 + int'(value % 14);
    ready = 1'b1;
    if (far_ready_mode == 1 && far_window_position == far_drop_position)
      ready = 1'b0;
    if (far_ready_mode == 2 && value[9])
      ready = 1'b0;
    if (far_ready_mode == 3 && value[10:9] == 2'b00)
      ready = 1'b0;
    far_window_position = (far_window_position + 1) % 16;
    if (far_gap > 0) begin
      far_gap--;
      ready = 1'b0;
    end
    return ready;
  endfunction

  task automatic far_cycle();
    while (phy_pkg::far_in_due.size() > 0 && phy_pkg::far_in_due[0] <= now) begin
      logic [543:0] beat;
      void'(phy_pkg::far_in_due.pop_front());
      beat = phy_pkg::far_in_beat.pop_front();
      if (far_state != FAR_OFF && now < far_listen_from) begin
        if (beat[540] && beat[541] && beat[9] == far_epoch)
          far_ignored_seen++;
        continue;
      end
      far_receive(beat);
      far_check_resume();
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      while (far_free_due[channel].size() > 0 && far_free_due[channel][0] <= now) begin
        void'(far_free_due[channel].pop_front());
        far_occupied[channel]--;
        far_credit_owed[channel]++;
      end
      if (far_load[channel] && far_queue[channel].size() < 2)
        far_queue[channel].push_back(make_store(1'b1, channel));
    end

    if (far_state == FAR_OFF) begin
      if (now >= far_off_until) begin
        far_epoch = 1'b0;
        far_enter_restart(1'b0);
        far_listen_from = now + far_quiet_cycles;
      end
      return;
    end
    if (far_ready_now())
      far_transmit();
  endtask

  // mesh ports

  task automatic mesh_cycle();
    bit quiet;
    quiet = in_quiet(now);

    if (!release_checked && now == expected_release) begin
      release_checked = 1'b1;
      if (mesh_in_ready != '1)
        fail($sformatf("mesh_in_ready %b in the first cycle after reset, expected all high", mesh_in_ready));
      if (mesh_out_valid != '0)
        fail($sformatf("mesh_out_valid %b in the first cycle after reset", mesh_out_valid));
    end

    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic valid;
      logic [HEADER_BITS-1:0] header;
      logic [DATA_BITS-1:0] data;
      bit ready;

      // egress
      valid = mesh_out_valid[channel];
      header = mesh_out_header[HEADER_BITS*channel +: HEADER_BITS];
      data = mesh_out_data[DATA_BITS*channel +: DATA_BITS];
      if (quiet) begin
        if (valid !== 1'b0)
          fail($sformatf("mesh_out_valid[%0d] high inside reset or scan shift", channel));
        out_hold[channel] = 1'b0;
      end else begin
        if (out_hold[channel] && (valid !== 1'b1 || header != out_last_header[channel] || data != out_last_data[channel]))
          fail($sformatf("mesh_out channel %0d: store withdrawn or changed before it was taken", channel));
        if (valid === 1'b1 && !out_hold[channel]) begin
          presented[channel]++;
          last_activity = now;
          if (verbose)
            $display("trace %0d: mesh_out channel %0d presents header %h", now, channel, header);
          match_rx(channel, header, data);
          if (credit_ahead[channel] > 0)
            credit_ahead[channel]--;
          else
            free_cycles[channel].push_back(now - 1);
        end
      end
      if (out_ready_script[channel].size() > 0)
        ready = out_ready_script[channel].pop_front();
      else
        ready = chance(out_ready_percent[channel]);
      if (!ready)
        ready_low_cycle[channel] = now;
      mesh_out_ready[channel] = ready;
      if (valid === 1'b1 && ready && !quiet) begin
        taken[channel]++;
        if (window_open)
          window_taken++;
        out_hold[channel] = 1'b0;
      end else begin
        out_hold[channel] = (valid === 1'b1) && !quiet;
      end
      out_last_header[channel] = header;
      out_last_data[channel] = data;

      // ingress
      if (quiet && mesh_in_ready[channel] !== 1'b0)
        fail($sformatf("mesh_in_ready[%0d] high inside reset or scan shift", channel));
      if (!in_busy[channel]) begin
        if (reference_mode) begin
          if (mesh_file[channel].size() > 0 && mesh_file[channel][0].token_cycle <= reference_segment) begin
            in_store[channel] = mesh_file[channel].pop_front();
            in_busy[channel] = 1'b1;
          end
        end else if (mesh_load[channel] && !chance(mesh_idle_percent)) begin
          in_store[channel] = make_store(1'b0, channel);
          in_busy[channel] = 1'b1;
        end
      end
      mesh_in_valid[channel] = in_busy[channel];
      mesh_in_header[HEADER_BITS*channel +: HEADER_BITS] = in_store[channel].header;
      mesh_in_data[DATA_BITS*channel +: DATA_BITS] = in_store[channel].data;
      if (in_busy[channel] && mesh_in_ready[channel] === 1'b1 && !quiet) begin
        store_t store;
        store = in_store[channel];
        store.drop = KEEP;
        // for stores of this block, the cycle mesh_in took them
        store.token_cycle = now;
        if (!reference_mode)
          tx_expect[channel].push_back(store);
        accepted[channel]++;
        if (!monitor_enable[channel])
          accepted_while_disabled[channel]++;
        in_busy[channel] = 1'b0;
      end
    end
  endtask

  // watchdog and the per-cycle engine

  always @(negedge clk) begin
    now = phy_pkg::cycle;
    if (now > watchdog_cycles) begin
      fail($sformatf("watchdog: run did not finish within %0d cycles", watchdog_cycles));
      $finish;
    end
    if (phy_pkg::late_beats > 0) begin
      fail("PHY model: a far-die beat missed its cycle");
      phy_pkg::late_beats = 0;
    end
    observe_rx_pins();
    monitor_pins();
    far_cycle();
    if (now >= judge_from)
      mesh_cycle();
  end

  // sequence steps

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic set_load(bit tx_on, bit rx_on);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mesh_load[channel] = tx_on;
      far_load[channel] = rx_on;
    end
  endtask

  function automatic bit link_running();
    return monitor_state == MONITOR_RUN && far_state == FAR_RUN && !far_quiet;
  endfunction

  task automatic wait_link(int limit);
    int waited;
    waited = 0;
    while (!link_running()) begin
      if (waited >= limit) begin
        fail($sformatf("link restart did not complete within %0d cycles (block %0d, far %0d)", limit, monitor_state, far_state));
        return;
      end
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_resumed(longint entries, int limit);
    int waited;
    waited = 0;
    while (!(restart_entries > entries && monitor_state == MONITOR_RUN) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("the block did not resume within %0d cycles", limit));
  endtask

  // reset of the block; rst_n changes just after a rising edge
  task automatic block_reset(int low_cycles, bit with_scan);
    longint edge_low;
    longint edge_high;
    if (valid_hold_until < 0)
      valid_hold_until = phy_pkg::cycle;
    edge_low = phy_pkg::cycle + 1;
    reset_cut = edge_low + 3;
    if (judge_from > edge_low + 3)
      judge_from = edge_low + 3;
    far_counts_drops = 1'b0;
    rst_n = 1'b0;
    if (with_scan)
      scan_en = 1'b1;
    quiet_from.push_back(with_scan ? phy_pkg::cycle : edge_low + 3);
    quiet_to.push_back(64'h7fff_ffff_ffff);
    for (int channel = 0; channel < CHANNELS; channel++)
      foreach (rx_expect[channel][i])
        rx_expect[channel][i].drop = MAY_DROP_RESET;
    rx_drop_window = 1'b1;
    rx_drop_kind = MAY_DROP_RESET;
    for (int cycle = 0; cycle < low_cycles; cycle++) begin
      if (with_scan)
        scan_in = {$urandom, $urandom};
      wait_cycles(1);
    end
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    edge_high = phy_pkg::cycle + 1;
    quiet_to[quiet_to.size() - 1] = edge_high + 3;
    expected_release = edge_high + 4;
    release_checked = 1'b0;
    wait_cycles(5);

    // registers and counts restart from zero
    monitor_state = MONITOR_RESET;
    monitor_enable = 8'hff;
    previous_valid = 1'b0;
    valid_must_hold = 1'b0;
    valid_hold_until = -1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      foreach (tx_expect[channel][i])
        tx_expect[channel][i].drop = MAY_DROP_RESET;
      tokens_sent[channel] = 0;
      presented[channel] = 0;
      extra_tokens[channel] = 0;
      free_cycles[channel].delete();
      credit_ahead[channel] = 0;
      monitor_phase[channel] = SEND_IDLE;
      monitor_token_due[channel] = -1;
    end
    tx_restart_drops = 0;
    far_abandoned = 0;
    restart_entries = 0;
    scratch_model = '0;
    enable_model = 8'hff;
    errors_expected = '0;
    errors_allowed = '0;
  endtask

  // far die reset: silent for some cycles, then a fresh restart
  task automatic far_reset(int off_cycles, int slots);
    far_event_pin = phy_pkg::cycle + phy_pkg::link_latency;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (far_phase[channel] != SEND_IDLE && far_state == FAR_RUN) begin
        far_abandoned++;
        if (verbose)
          $display("trace %0d: far die reset abandons %s on channel %0d", phy_pkg::cycle, store_name(far_current[channel]), channel);
      end
    for (int channel = 0; channel < CHANNELS; channel++)
      far_phase[channel] = SEND_IDLE;
    far_enter_restart(1'b0);
    far_state = FAR_OFF;
    far_off_until = phy_pkg::cycle + off_cycles;
    far_slots = slots;
  endtask

  // config requests from the far die

  function automatic int request(logic [1:0] operation, logic [15:0] address, logic [63:0] data,
                                 int check, logic [63:0] expected);
    request_t entry;
    entry.id = request_next_id;
    entry.operation = operation;
    entry.address = address;
    entry.data = data;
    entry.tag = request_next_tag;
    entry.check = check;
    entry.expected = expected;
    entry.answered = 1'b1;
    entry.pair = 1'b0;
    entry.force_send = 1'b0;
    entry.use_file = 1'b0;
    request_next_id++;
    request_next_tag++;
    request_queue.push_back(entry);
    return entry.id;
  endfunction

  task automatic wait_requests(int limit);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || request_wait.size() > 0) begin
      if (waited >= limit) begin
        fail($sformatf("config: %0d requests waiting and %0d outstanding after %0d cycles", request_queue.size(), request_wait.size(), limit));
        request_queue.delete();
        request_wait.delete();
        return;
      end
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [63:0] value);
    int id;
    id = request(2'd0, address, '0, CHECK_NONE, '0);
    wait_requests(3000);
    value = request_done.exists(id) ? request_result[id] : '0;
  endtask

  task automatic check_register(logic [15:0] address, logic [63:0] expected, logic [63:0] mask, string name);
    logic [63:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %s: read %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  // wait until everything sent has arrived, then settle what restarts dropped
  task automatic drain(int limit);
    int waited;
    bit busy;
    set_load(1'b0, 1'b0);
    waited = 0;
    forever begin
      busy = !link_running();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (in_busy[channel] || far_queue[channel].size() > 0 || far_phase[channel] != SEND_IDLE)
          busy = 1'b1;
        foreach (tx_expect[channel][i])
          if (tx_expect[channel][i].drop == KEEP)
            busy = 1'b1;
        foreach (rx_expect[channel][i])
          if (rx_expect[channel][i].drop == KEEP)
            busy = 1'b1;
        if (reference_mode && mesh_file[channel].size() > 0)
          busy = 1'b1;
      end
      if (request_queue.size() > 0 || request_wait.size() > 0)
        busy = 1'b1;
      if (!busy && phy_pkg::cycle - last_activity > 80)
        break;
      if (waited >= limit) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (tx_expect[channel].size() > 0)
            fail($sformatf("drain: TX channel %0d still expects %0d stores, first %s", channel, tx_expect[channel].size(), store_name(tx_expect[channel][0])));
          if (rx_expect[channel].size() > 0)
            fail($sformatf("drain: mesh_out channel %0d still expects %0d stores, first %s", channel, rx_expect[channel].size(), store_name(rx_expect[channel][0])));
        end
        fail($sformatf("drain: not settled after %0d cycles (link %0d, requests %0d)", limit, link_running(), request_queue.size() + request_wait.size()));
        return;
      end
      wait_cycles(1);
      waited++;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      foreach (tx_expect[channel][i])
        if (tx_expect[channel][i].drop == MAY_DROP_RESTART)
          tx_restart_drops++;
      tx_expect[channel].delete();
      rx_expect[channel].delete();
    end
  endtask

  // registers against what the bench counted since the last reset
  task automatic check_counters();
    logic [63:0] value;
    longint expected_drops;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      check_register(REG_SENT + 16'(channel), 64'(tokens_sent[channel]), 64'hffff_ffff_ffff_ffff, $sformatf("STORES_SENT[%0d]", channel));
      check_register(REG_LANDED + 16'(channel), 64'(presented[channel] + extra_tokens[channel]), 64'hffff_ffff_ffff_ffff,
                     $sformatf("STORES_LANDED[%0d]", channel));
    end
    expected_drops = tx_restart_drops + far_abandoned;
    read_register(REG_DROPS, value);
    if (value > 64'(expected_drops) || value + 64'(drops_tolerance) < 64'(expected_drops))
      fail($sformatf("RESTART_DROPS %0d, expected %0d (%0d sent, %0d received, tolerance %0d)",
                     value, expected_drops, tx_restart_drops, far_abandoned, drops_tolerance));
    $display("restart drops: register %0d, bench %0d sent and %0d received", value, tx_restart_drops, far_abandoned);
    read_register(REG_LINK, value);
    if (value[6:0] != 7'(SLOTS) || value[14:8] != 7'(far_slots_sent) || value[16] != 1'b1 || value[47:32] != 16'(restart_entries)
        || value[63:48] != '0 || value[31:17] != '0 || value[15] != 1'b0 || value[7] != 1'b0)
      fail($sformatf("LINK_STATUS %h: expected local SLOTS %0d, far SLOTS %0d, running, %0d restarts", value, SLOTS, far_slots_sent, restart_entries));
    read_register(REG_ERRORS, value);
    if ((value & ~errors_allowed) != errors_expected)
      fail($sformatf("ERROR_STATUS %h, expected %h (allowed also %h)", value, errors_expected, errors_allowed));
  endtask

  task automatic clear_errors();
    int id;
    id = request(2'd1, REG_ERRORS, '1, CHECK_NONE, '0);
    wait_requests(3000);
    check_register(REG_ERRORS, '0, '1, "ERROR_STATUS after clearing");
    errors_expected = '0;
    errors_allowed = '0;
  endtask

  task automatic start_window();
    window_open = 1'b1;
    window_start = phy_pkg::cycle;
    window_tokens = 0;
    window_taken = 0;
  endtask

  task automatic close_window(string prefix);
    real cycles;
    window_open = 1'b0;
    cycles = real'(phy_pkg::cycle - window_start);
    $display("FIGURE %stx_stores_per_cycle %0.3f", prefix, real'(window_tokens) / cycles);
    $display("FIGURE %srx_stores_per_cycle %0.3f", prefix, real'(window_taken) / cycles);
  endtask

  task automatic print_latency();
    $display("FIGURE token_to_publish_cycles %0d", token_latency_max);
    $display("FIGURE free_to_credit_cycles %0d", credit_latency_max);
    if (stall_credits > 0)
      $display("free to credit with the PHY stalling: %0d credits held to the bound on beats taken, largest %0d cycles", stall_credits, stall_latency_max);
  endtask

  // error injection by the far die, and the block's recovery
  task automatic inject(int kind, int channel, int error_bit);
    longint start;
    inject_channel = channel;
    inject_step = 0;
    inject_kind = kind;
    start = phy_pkg::cycle;
    while (inject_kind != INJECT_NONE && phy_pkg::cycle - start < 2000)
      wait_cycles(1);
    if (inject_kind != INJECT_NONE) begin
      fail($sformatf("far die could not place error %0d on channel %0d", kind, channel));
      inject_kind = INJECT_NONE;
      return;
    end
    start = phy_pkg::cycle;
    while (far_quiet && phy_pkg::cycle - start < 300)
      wait_cycles(1);
    if (far_quiet) begin
      fail($sformatf("ring error %0d on channel %0d not answered by a restart", kind, channel));
      far_enter_restart(1'b1);
    end
    errors_expected[error_bit] = 1'b1;
    wait_link(3000);
  endtask

  // reference vectors from the Python model

  task automatic load_reference();
    string vector_path;
    int file;
    string line;
    int segment;
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = "tests/cases/reference.vec";
    file = $fopen(vector_path, "r");
    if (file == 0) begin
      fail($sformatf("reference: cannot open %s", vector_path));
      return;
    end
    segment = 0;
    while ($fgets(line, file) > 0) begin
      byte kind;
      int channel;
      int count;
      logic [127:0] header;
      logic [511:0] data;
      logic [7:0] tag;
      logic [1:0] operation;
      logic [15:0] address;
      logic [63:0] value;
      store_t store;
      request_t entry;
      if (line.len() < 1)
        continue;
      kind = line.getc(0);
      if (kind == 8'h23 || kind == 8'h0a || kind == 8'h20)
        continue;
      store.drop = KEEP;
      store.token_cycle = NEVER;
      store.after_shared = 1'b0;
      case (kind)
        "S", "F", "E", "T": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h", channel, header, data);
          if (count != 3 || channel < 0 || channel >= CHANNELS) begin
            fail($sformatf("reference: bad line %s", line));
            continue;
          end
          store.header = header;
          store.data = data;
          if (kind == "S") begin
            reference_count[0]++;
            store.token_cycle = segment;
            mesh_file[channel].push_back(store);
          end
          if (kind == "F") begin
            reference_count[1]++;
            store.token_cycle = segment;
            far_file[channel].push_back(store);
          end
          if (kind == "E")
            rx_expect[channel].push_back(store);
          if (kind == "T")
            tx_expect[channel].push_back(store);
        end
        "R", "A": begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h", tag, operation, address, value);
          if (count != 4) begin
            fail($sformatf("reference: bad line %s", line));
            continue;
          end
          if (kind == "R") begin
            entry.id = request_next_id;
            request_next_id++;
            entry.operation = operation;
            entry.address = address;
            entry.data = value;
            entry.tag = tag;
            entry.check = CHECK_NONE;
            entry.expected = '0;
            entry.answered = 1'b1;
            entry.pair = 1'b0;
            entry.force_send = 1'b0;
            entry.use_file = 1'b1;
            entry.file_operation = 2'd0;
            entry.file_address = '0;
            entry.file_tag = '0;
            file_requests.push_back(entry);
            file_request_segment.push_back(segment);
          end else begin
            entry.file_operation = operation;
            entry.file_address = address;
            entry.file_tag = tag;
            entry.expected = value;
            reference_answers.push_back(entry);
          end
        end
        "W": segment++;
        default: fail($sformatf("reference: unknown line %s", line));
      endcase
    end
    $fclose(file);
    reference_segments = segment + 1;
    $display("reference: %0d stores offered, %0d from the far die, %0d requests, %0d barriers", reference_count[0], reference_count[1],
             file_requests.size(), segment);
    if (file_requests.size() != reference_answers.size())
      fail($sformatf("reference: %0d requests but %0d expected responses", file_requests.size(), reference_answers.size()));
    foreach (file_requests[i]) begin
      if (i < reference_answers.size()) begin
        file_requests[i].file_operation = reference_answers[i].file_operation;
        file_requests[i].file_address = reference_answers[i].file_address;
        file_requests[i].file_tag = reference_answers[i].file_tag;
        file_requests[i].expected = reference_answers[i].expected;
      end
    end
  endtask

  task automatic run_reference();
    load_reference();
    if (errors > 0)
      return;
    reference_mode = 1'b1;
    for (int segment = 0; segment < reference_segments; segment++) begin
      int waited;
      bit busy;
      reference_segment = segment;
      for (int channel = 0; channel < CHANNELS; channel++)
        while (far_file[channel].size() > 0 && far_file[channel][0].token_cycle <= segment)
          far_queue[channel].push_back(far_file[channel].pop_front());
      while (file_request_segment.size() > 0 && file_request_segment[0] <= segment) begin
        void'(file_request_segment.pop_front());
        request_queue.push_back(file_requests.pop_front());
      end
      waited = 0;
      do begin
        wait_cycles(1);
        waited++;
        busy = request_queue.size() > 0 || request_wait.size() > 0;
        for (int channel = 0; channel < CHANNELS; channel++)
          if (in_busy[channel] || (mesh_file[channel].size() > 0 && mesh_file[channel][0].token_cycle <= segment)
              || far_queue[channel].size() > 0 || far_phase[channel] != SEND_IDLE)
            busy = 1'b1;
        if (!busy) begin
          // every store of the segment must also have arrived
          for (int channel = 0; channel < CHANNELS; channel++)
            if (monitor_phase[channel] != SEND_IDLE || monitor_token_due[channel] >= 0)
              busy = 1'b1;
          if (phy_pkg::cycle - last_activity < 40)
            busy = 1'b1;
        end
      end while (busy && waited < 20000);
      if (busy)
        fail($sformatf("reference: segment %0d did not complete", segment));
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (tx_expect[channel].size() > 0)
        fail($sformatf("reference: TX channel %0d: %0d expected stores never sent, first %s", channel, tx_expect[channel].size(), store_name(tx_expect[channel][0])));
      if (rx_expect[channel].size() > 0)
        fail($sformatf("reference: mesh_out channel %0d: %0d expected stores never presented, first %s", channel, rx_expect[channel].size(), store_name(rx_expect[channel][0])));
    end
  endtask

  // runs

  task automatic start_run();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mesh_load[channel] = 1'b0;
      far_load[channel] = 1'b0;
      out_ready_percent[channel] = 100;
      ready_low_cycle[channel] = NEVER;
      monitor_last_header[channel] = NEVER;
      monitor_token_due[channel] = -1;
      far_last_header[channel] = NEVER;
    end
    rst_n = 1'b0;
    wait_cycles(2);
    block_reset(8, 1'b0);
    far_reset(4, far_slots);
    wait_link(2000);
  endtask

  task automatic run_workload();
    int warm;
    int length;
    warm = 600;
    length = 6000;
    void'($value$plusargs("window=%d", length));
    set_load(1'b1, 1'b1);
    wait_cycles(warm);
    start_window();
    wait_cycles(length);
    close_window("");
    // the worst token to publish belongs in this run's figure too
    shared_beat_phase(5, 400);
    drain(4000);
    check_counters();
    print_latency();
  endtask

  // Every other far store holds data 1 back two beats, so its token shares
  // a beat with the next header while its own publish read starts. That
  // next store then waits one cycle for the header buffer, 6 cycles in all.
  task automatic shared_beat_phase(int channel, int cycles);
    set_load(1'b0, 1'b0);
    wait_cycles(100);
    shared_latency_max = 0;
    shared_timed = 0;
    far_ready_mode = 0;
    far_data1_hold[channel] = 2;
    far_load[channel] = 1'b1;
    wait_cycles(cycles);
    far_load[channel] = 1'b0;
    wait_cycles(100);
    far_data1_hold[channel] = 0;
    far_ready_mode = 1;
    $display("token to publish after a token shared a beat with the next header: %0d cycles, largest of %0d stores", shared_latency_max, shared_timed);
    if (shared_timed < cycles / 40 || shared_latency_max != 6)
      fail($sformatf("%0d stores after a token shared a beat with their header, largest token to publish %0d, expected 6",
                     shared_timed, shared_latency_max));
  endtask

  // each channel alone at its top rate in turn
  task automatic run_top_rate();
    real slowest_tx;
    real slowest_rx;
    slowest_tx = 1.0;
    slowest_rx = 1.0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      real tx_rate;
      real rx_rate;
      set_load(1'b0, 1'b0);
      mesh_load[channel] = 1'b1;
      far_load[channel] = 1'b1;
      wait_cycles(100);
      window_open = 1'b1;
      window_start = phy_pkg::cycle;
      window_tokens = 0;
      window_taken = 0;
      spacing_exact[channel] = 1'b1;
      wait_cycles(400);
      spacing_exact[channel] = 1'b0;
      window_open = 1'b0;
      tx_rate = real'(window_tokens) / real'(phy_pkg::cycle - window_start);
      rx_rate = real'(window_taken) / real'(phy_pkg::cycle - window_start);
      // a header every fifth beat, and the PHY takes 15 beats in 16
      if (tx_rate < 0.18 || rx_rate < 0.18)
        fail($sformatf("top rate of channel %0d: %0.3f stores per cycle sent, %0.3f presented, expected at least 0.18", channel, tx_rate, rx_rate));
      if (tx_rate < slowest_tx)
        slowest_tx = tx_rate;
      if (rx_rate < slowest_rx)
        slowest_rx = rx_rate;
    end
    $display("FIGURE top_rate_tx_stores_per_cycle %0.3f", slowest_tx);
    $display("FIGURE top_rate_rx_stores_per_cycle %0.3f", slowest_rx);
    if (spacing_checked < 8 * 50)
      fail($sformatf("top rate: only %0d header spacings checked", spacing_checked));

    shared_beat_phase(5, 800);

    // Stores spaced five cycles or more on an idle link must each meet a
    // header slot at once, so mesh_in to header takes the same time for all.
    phy_pkg::ready_mode = 0;
    header_timing = 1'b1;
    for (int index = 0; index < 120; index++) begin
      mesh_load[6] = 1'b1;
      wait_cycles(1);
      mesh_load[6] = 1'b0;
      wait_cycles(4 + index % 11);
    end
    wait_cycles(60);
    header_timing = 1'b0;
    phy_pkg::ready_mode = 1;
    $display("top rate: mesh_in to header %0d to %0d cycles over %0d spaced stores", header_delay_min, header_delay_max, header_delay_count);
    if (header_delay_count < 100 || header_delay_max != header_delay_min)
      fail($sformatf("top rate: mesh_in to header from %0d to %0d cycles over %0d spaced stores on an idle link, expected one value",
                     header_delay_min, header_delay_max, header_delay_count));
    drain(3000);
    check_counters();
    print_latency();
  endtask

  task automatic run_token_atomic();
    set_load(1'b1, 1'b1);
    far_junk = 1'b1;
    phy_pkg::idle_junk = 1;
    far_ready_mode = 3;
    wait_cycles(1500);
    far_ready_mode = 2;
    wait_cycles(1500);
    far_ready_mode = 1;
    phy_pkg::ready_mode = 2;
    credit_check_after = 64'h7fff_ffff_ffff;
    wait_cycles(1000);
    drain(4000);
    if (stall_credits < 200)
      fail($sformatf("token_atomic: only %0d credits checked while the PHY took about half the beats", stall_credits));
    phy_pkg::ready_mode = 1;
    credit_check_after = phy_pkg::cycle;
    set_load(1'b1, 1'b1);
    wait_cycles(500);
    drain(4000);
    check_counters();
    print_latency();
  endtask

  task automatic run_config();
    int id;
    set_load(1'b1, 1'b1);
    wait_cycles(300);

    // register map during traffic
    void'(request(2'd0, REG_ID, '0, CHECK_EXACT, ID_VALUE));
    void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
    void'(request(2'd1, REG_SCRATCH, 64'h0123_4567_89ab_cdef, CHECK_SCRATCH, '0));
    void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
    void'(request(2'd0, REG_ENABLE, '0, CHECK_ENABLE, '0));
    void'(request(2'd1, REG_ENABLE, 64'hffff_ffff_ffff_ffff, CHECK_ENABLE, '0));
    void'(request(2'd1, REG_ID, 64'h5555, CHECK_EXACT, ID_VALUE));
    void'(request(2'd0, REG_ID, '0, CHECK_EXACT, ID_VALUE));
    void'(request(2'd1, 16'h0123, 64'h77, CHECK_EXACT, '0));
    void'(request(2'd0, 16'h0123, '0, CHECK_EXACT, '0));
    void'(request(2'd0, 16'h0006, '0, CHECK_EXACT, '0));
    void'(request(2'd1, REG_DROPS, 64'h99, CHECK_EXACT, '0));
    for (int round = 0; round < 24; round++) begin
      void'(request(2'd1, REG_SCRATCH, {$urandom, $urandom}, CHECK_SCRATCH, '0));
      void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
    end
    wait_requests(4000);

    // unmapped addresses with high bits set
    // Each is a mapped address with one or more bits above bit 4 added, so a
    // decode that ignores those bits answers for the register instead.
    for (int bit_index = 5; bit_index < 16; bit_index++) begin
      logic [15:0] address;
      address = (16'd1 << bit_index) | MAPPED_ADDRESSES[bit_index % 8];
      void'(request(2'd1, address, {$urandom, $urandom} | 64'h1, CHECK_EXACT, '0));
      void'(request(2'd0, address, '0, CHECK_EXACT, '0));
    end
    foreach (UNMAPPED_ADDRESSES[i]) begin
      void'(request(2'd1, UNMAPPED_ADDRESSES[i], '1, CHECK_EXACT, '0));
      void'(request(2'd0, UNMAPPED_ADDRESSES[i], '0, CHECK_EXACT, '0));
    end
    void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
    void'(request(2'd0, REG_ENABLE, '0, CHECK_ENABLE, '0));
    void'(request(2'd0, REG_ID, '0, CHECK_EXACT, ID_VALUE));
    wait_requests(4000);
    check_register(REG_ERRORS, errors_expected, '1, "ERROR_STATUS after unmapped accesses");

    // two requests in one beat: lane 1 is dropped
    id = request(2'd1, REG_SCRATCH, 64'haaaa_0000_0000_5555, CHECK_SCRATCH, '0);
    request_queue[request_queue.size() - 1].pair = 1'b1;
    id = request(2'd0, REG_SCRATCH, '0, CHECK_NONE, '0);
    request_queue[request_queue.size() - 1].answered = 1'b0;
    void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
    wait_requests(3000);
    errors_expected[41] = 1'b1;
    check_register(REG_ERRORS, errors_expected, '1, "ERROR_STATUS after two requests in one beat");
    clear_errors();

    // a response operation is dropped
    id = request(2'd2, REG_SCRATCH, 64'h1, CHECK_NONE, '0);
    request_queue[request_queue.size() - 1].answered = 1'b0;
    void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
    wait_requests(3000);
    errors_expected[41] = 1'b1;
    check_register(REG_ERRORS, errors_expected, '1, "ERROR_STATUS after a response operation");
    clear_errors();

    // five and six outstanding while the PHY holds the TX side
    phy_pkg::ready_hold_low = 40;
    credit_check_after = phy_pkg::cycle + 60;
    for (int index = 0; index < 6; index++) begin
      void'(request(2'd0, REG_ID, '0, CHECK_EXACT, ID_VALUE));
      request_queue[request_queue.size() - 1].force_send = 1'b1;
      if (index >= 4)
        request_queue[request_queue.size() - 1].answered = 1'b0;
    end
    far_ready_mode = 0;
    wait_requests(3000);
    far_ready_mode = 1;
    errors_expected[41] = 1'b1;
    check_register(REG_ERRORS, errors_expected, '1, "ERROR_STATUS after six outstanding requests");
    clear_errors();

    // a requester at its limit of four is always served
    for (int index = 0; index < 40; index++)
      void'(request(2'd0, REG_LINK, '0, CHECK_NONE, '0));
    wait_requests(3000);
    drain(4000);
    check_counters();
    print_latency();
  endtask

  // light load keeps staging from filling, and held egress fills every egress register
  task automatic fill_ports();
    mesh_idle_percent = 93;
    wait_cycles(300);
    for (int channel = 0; channel < CHANNELS; channel++)
      out_ready_percent[channel] = 0;
    wait_cycles(40);
    $display("ports before the cut: mesh_in_ready %b mesh_out_valid %b", mesh_in_ready, mesh_out_valid);
  endtask

  task automatic release_ports();
    mesh_idle_percent = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      out_ready_percent[channel] = 100;
  endtask

  task automatic run_reset_local();
    void'(request(2'd1, REG_SCRATCH, 64'hfeed, CHECK_SCRATCH, '0));
    set_load(1'b1, 1'b1);
    wait_cycles(600);
    fill_ports();
    // store offered from the first cycle after reset
    block_reset(6, 1'b0);
    release_ports();
    wait_link(3000);
    wait_cycles(800);
    check_register(REG_SCRATCH, '0, '1, "SCRATCH after reset");
    wait_cycles(400);
    block_reset(4, 1'b0);
    set_load(1'b1, 1'b0);
    wait_link(3000);
    set_load(1'b1, 1'b1);
    wait_cycles(800);

    // Reset again right after the block resumes. Far seen beats that echo the
    // epoch the block restarts with are still in flight and must be ignored.
    block_reset(4, 1'b0);
    wait_resumed(0, 3000);
    block_reset(1, 1'b0);
    wait_link(3000);
    if (!far_restart_shown(expected_release, expected_release + 64, 1'b1, 1'b1, 1'b0, 1'b0))
      fail("reset_local: no far seen beat with echo 1 reached the block in its quiet window, so the stale echo case was not run");
    wait_cycles(600);

    // One-cycle resets that reach the logic in the cycle a publish read of
    // channel 0 starts, two cycles after its token is on the RX pins. rst_n
    // takes four cycles through the synchronizer and its stages.
    for (int offset = -1; offset <= 1; offset++) begin
      longint last_pin;
      longint target;
      last_pin = far_token_pin[0];
      while (far_token_pin[0] == last_pin || far_token_pin[0] < phy_pkg::cycle + 4)
        wait_cycles(1);
      target = far_token_pin[0] + 2 - 4 + offset;
      while (phy_pkg::cycle < target)
        wait_cycles(1);
      block_reset(1, 1'b0);
      wait_link(3000);
      wait_cycles(200);
    end
    drain(4000);
    check_counters();
    print_latency();
  endtask

  task automatic trace_drops();
    logic [63:0] value;
    if (!verbose)
      return;
    read_register(REG_DROPS, value);
    $display("trace %0d: RESTART_DROPS %0d, bench %0d sent (settled so far) and %0d received", phy_pkg::cycle, value, tx_restart_drops, far_abandoned);
  endtask

  task automatic run_reset_far();
    longint entries;
    longint start;
    int agains;
    set_load(1'b1, 1'b1);
    wait_cycles(800);
    far_reset(30, far_slots);
    // a request waiting for the first far beat after the restart
    void'(request(2'd0, REG_ID, '0, CHECK_EXACT, ID_VALUE));
    phy_pkg::ready_mode = 2;
    far_ready_mode = 2;
    credit_check_after = 64'h7fff_ffff_ffff;
    errors_expected[42] = 1'b1;
    wait_link(4000);
    phy_pkg::ready_mode = 1;
    far_ready_mode = 1;
    credit_check_after = phy_pkg::cycle + 20;
    wait_cycles(800);
    trace_drops();

    // a second far reset while the handshake of the first is under way
    far_reset(10, far_slots);
    wait_cycles(12 + phy_pkg::link_latency);
    far_reset(3, far_slots);
    wait_link(4000);
    wait_cycles(800);

    // The far die resets right after the block resumes, while seen beats of
    // the block that echo the far die's first epoch are still in flight.
    entries = restart_entries;
    far_reset(20, far_slots);
    wait_resumed(entries, 3000);
    far_ignored_seen = 0;
    far_reset(0, far_slots);
    wait_link(4000);
    if (far_ignored_seen == 0)
      fail("reset_far: no seen beat of the block reached the far die in its quiet window, so the stale echo case was not run");
    $display("reset_far: far die ignored %0d stale seen beats after its reset", far_ignored_seen);
    wait_cycles(600);

    // Two far resets while channel 3 waits to publish. The block counts the
    // seen beat of the first restart, and must drop it on the first clear
    // beat of the second.
    out_ready_percent[3] = 0;
    wait_cycles(60);
    agains = block_agains;
    far_reset(10, far_slots);
    start = phy_pkg::cycle;
    while (!far_sent_go && phy_pkg::cycle - start < 600)
      wait_cycles(1);
    wait_cycles(2 * phy_pkg::link_latency + 10);
    if (monitor_go_ever || monitor_state == MONITOR_RUN)
      fail("reset_far: the block sent its seen beat while channel 3 still held committed stores");
    far_reset(4, far_slots);
    wait_cycles(4 + phy_pkg::link_latency + 10);
    out_ready_percent[3] = 100;
    wait_link(4000);
    if (block_agains == agains)
      fail("reset_far: the block did not restart again after the far die's second reset");
    wait_cycles(600);

    // Far restarts at full load both ways, each a few cycles later in the
    // traffic than the last. The beat granted in the last cycle of RUN is
    // built after the link state falls and still carries that cycle's
    // credits, and a data 1 in it leaves its store without a token.
    time_turnaround = 1'b1;
    entries_after_grant = 0;
    entries_after_grant_credit = 0;
    entries_after_grant_data1 = 0;
    for (int round = 0; round < 16; round++) begin
      entries = restart_entries;
      far_reset(0, far_slots);
      wait_resumed(entries, 3000);
      wait_link(3000);
      wait_cycles(80 + 3 * round);
    end
    $display("reset_far: of 16 far restarts at full load, %0d had a granted flit in the last normal beat, %0d of them with a credit and %0d with a data 1",
             entries_after_grant, entries_after_grant_credit, entries_after_grant_data1);
    if (entries_after_grant < 12 || entries_after_grant_credit < 4 || entries_after_grant_data1 < 2)
      fail($sformatf("reset_far: %0d restarts right after a grant, %0d with a credit and %0d with a data 1 in the last normal beat, expected at least 12, 4 and 2",
                     entries_after_grant, entries_after_grant_credit, entries_after_grant_data1));

    // A restart that begins as a header flit of channel 0 reaches the hub
    // queue. The hub drops that flit, so the store must stay staged and go
    // out after the restart. On an idle link the header reaches the TX pins
    // 8 cycles after mesh_in takes the store, and link_clear rises 3 cycles
    // after a far clear beat is on the RX pins.
    set_load(1'b0, 1'b0);
    wait_cycles(200);
    for (int offset = 2; offset <= 8; offset++) begin
      entries = restart_entries;
      far_reset(0, far_slots);
      wait_cycles(1 + phy_pkg::link_latency + 3 - offset);
      mesh_load[0] = 1'b1;
      wait_cycles(1);
      mesh_load[0] = 1'b0;
      wait_resumed(entries, 3000);
      wait_link(3000);
      wait_cycles(100);
    end
    time_turnaround = 1'b0;
    $display("reset_far: far clear restart beat on the RX pins to our first restart beat on the TX pins, %0d to %0d cycles over %0d restarts",
             turnaround_min, turnaround_max, turnaround_count);
    $display("FIGURE restart_turnaround_cycles %0d", turnaround_max);
    if (turnaround_count < 20)
      fail($sformatf("reset_far: only %0d restarts timed from the far clear restart beat", turnaround_count));
    drain(4000);
    check_counters();
    print_latency();
  endtask

  task automatic ring_error_round(int kind, int channel, int error_bit, string name);
    inject(kind, channel, error_bit);
    if (kind == INJECT_SLOT || kind == INJECT_SPACING)
      drops_tolerance++;
    wait_cycles(150);
    check_register(REG_ERRORS, errors_expected, '1, $sformatf("ERROR_STATUS after %s on channel %0d", name, channel));
    clear_errors();
  endtask

  // every partition error on every channel, then credits beyond the far SLOTS
  task automatic run_ring_errors();
    set_load(1'b1, 1'b1);
    wait_cycles(500);
    for (int round = 0; round < CHANNELS; round++) begin
      if (round == 2) begin
        // outstanding config requests are cancelled and reissued
        for (int index = 0; index < 4; index++)
          void'(request(2'd0, REG_SCRATCH, '0, CHECK_SCRATCH, '0));
      end
      ring_error_round(INJECT_SEQUENCE, round, 4*round + ERROR_SEQUENCE, "a sequence error");
      ring_error_round(INJECT_SLOT, (round + 1) % CHANNELS, 4*((round + 1) % CHANNELS) + ERROR_SLOT, "a slot error");
      ring_error_round(INJECT_SPACING, (round + 2) % CHANNELS, 4*((round + 2) % CHANNELS) + ERROR_SPACING, "a spacing error");
      ring_error_round(INJECT_TOKEN_EXTRA, (round + 3) % CHANNELS, 4*((round + 3) % CHANNELS) + ERROR_TOKEN, "a token without data 1");
      ring_error_round(INJECT_TOKEN_MISSING, (round + 4) % CHANNELS, 4*((round + 4) % CHANNELS) + ERROR_TOKEN, "a missing token");
    end

    // once every credit is home, each channel gets one more
    for (int channel = 0; channel < CHANNELS; channel++)
      mesh_load[channel] = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      while (in_busy[channel] || tx_expect[channel].size() > 0)
        wait_cycles(1);
    wait_cycles(2 * phy_pkg::link_latency + 40);
    for (int channel = 0; channel < CHANNELS; channel++)
      ring_error_round(INJECT_CREDIT, channel, 32 + channel, "a credit beyond the far SLOTS");

    set_load(1'b1, 1'b1);
    wait_cycles(300);
    drain(4000);
    check_counters();
    print_latency();
  endtask

  task automatic run_far_slots();
    // stalls of the far die fill the block's view of the far pool
    set_load(1'b1, 1'b1);
    wait_cycles(600);
    far_reset(20, 32);
    errors_expected[42] = 1'b1;
    wait_link(3000);
    far_free_delay = 300;
    wait_cycles(1200);
    far_free_delay = 3;
    wait_cycles(400);
    check_register(REG_LINK, 64'(32) << 8, 64'h7f00, "LINK_STATUS far SLOTS 32");

    // out of range, never counted, then 64
    far_reset(20, 31);
    wait_cycles(400);
    if (monitor_state == MONITOR_RUN)
      fail("far SLOTS 31 accepted by the block");
    far_reset(10, 64);
    errors_expected[43] = 1'b1;
    wait_link(3000);
    far_free_delay = 400;
    wait_cycles(1500);
    far_free_delay = 3;
    wait_cycles(400);
    drain(4000);
    check_counters();
    print_latency();
  endtask

  task automatic far_send(int channel, int count);
    for (int index = 0; index < count; index++)
      far_queue[channel].push_back(make_store(1'b1, channel));
  endtask

  function automatic bit far_pending(int channel);
    if (far_queue[channel].size() > 0 || far_phase[channel] != SEND_IDLE)
      return 1'b1;
    foreach (rx_expect[channel][i])
      if (rx_expect[channel][i].drop == KEEP)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic far_settle(int channel, int limit);
    longint start;
    start = phy_pkg::cycle;
    while (far_pending(channel) && phy_pkg::cycle - start < limit)
      wait_cycles(1);
    if (phy_pkg::cycle - start >= limit)
      fail($sformatf("channel %0d: far stores not all presented within %0d cycles", channel, limit));
  endtask

  // The store in slot 0 after a wrap of the landing ring has its data 1 meet
  // the publish read of slot SLOTS-1, so data 1 waits in the bank buffer.
  // A far reset then drops it before its token. The first store after the
  // restart lands in slot 0 too, with an idle cycle between data 1 and token.
  task automatic buffered_flit_round(int channel, int offset);
    longint start;
    longint release_cycle;
    set_load(1'b0, 1'b0);
    far_ready_mode = 0;
    far_settle(channel, 3000);
    far_send(channel, (SLOTS - 3 - far_ring[channel] + SLOTS) % SLOTS);
    far_settle(channel, 3000);
    wait_cycles(20);

    // slot SLOTS-3 held in the egress register, SLOTS-2 read, SLOTS-1 committed
    out_ready_percent[channel] = 0;
    far_send(channel, 4);
    start = phy_pkg::cycle;
    while (!(far_ring[channel] == 1 && far_phase[channel] == SEND_TOKEN) && phy_pkg::cycle - start < 200)
      wait_cycles(1);
    if (phy_pkg::cycle - start >= 200) begin
      fail("backpressure: the store for slot 0 did not go out");
      return;
    end
    // data 1 is on the RX pins link_latency cycles after it was sent, and the
    // publish read starts two cycles after a one-cycle release of the egress
    release_cycle = phy_pkg::cycle - 1 + phy_pkg::link_latency + 1 + offset;
    far_reset(10, far_slots);
    while (phy_pkg::cycle < release_cycle)
      wait_cycles(1);
    out_ready_script[channel].push_back(1'b1);
    wait_cycles(40);
    out_ready_percent[channel] = 100;
    wait_link(3000);

    far_gap_after_data1[channel] = 1'b1;
    far_send(channel, 2);
    far_settle(channel, 3000);
    far_ready_mode = 1;
  endtask

  function automatic int committed_waiting(int channel, longint token_limit);
    int count;
    count = 0;
    foreach (rx_expect[channel][i])
      if (rx_expect[channel][i].drop == KEEP && rx_expect[channel][i].token_cycle < token_limit)
        count++;
    return count;
  endfunction

  // Every channel holds committed stores when the far die restarts, after
  // more than 32 stores have landed on it since the last restart, one more
  // each round so the rings stop at other slots. The stores must all be
  // published in order, and bit 29 waits for the channel released last.
  task automatic restart_all_held(int last, inout int fewest);
    longint start;
    longint landed_from [CHANNELS];
    bit waiting;
    for (int channel = 0; channel < CHANNELS; channel++)
      landed_from[channel] = presented[channel];
    start = phy_pkg::cycle;
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (presented[channel] - landed_from[channel] < 36 + last)
          waiting = 1'b1;
    end while (waiting && phy_pkg::cycle - start < 2000);
    if (waiting)
      fail($sformatf("backpressure: not every channel landed %0d stores before the held restart", 36 + last));

    // every egress held
    for (int channel = 0; channel < CHANNELS; channel++)
      out_ready_percent[channel] = 0;
    start = phy_pkg::cycle;
    do begin
      wait_cycles(1);
      waiting = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (committed_waiting(channel, phy_pkg::cycle) < 8)
          waiting = 1'b1;
    end while (waiting && phy_pkg::cycle - start < 1000);
    if (waiting)
      fail("backpressure: not every channel holds 8 committed stores before the held restart");

    far_reset(10, far_slots);
    errors_expected[42] = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (committed_waiting(channel, far_event_pin) < fewest)
        fewest = committed_waiting(channel, far_event_pin);
    wait_cycles(200);

    // the other channels released one at a time
    for (int step = 1; step < CHANNELS; step++) begin
      int channel;
      channel = (last + step) % CHANNELS;
      out_ready_percent[channel] = 100;
      start = phy_pkg::cycle;
      while (committed_waiting(channel, far_event_pin) > 0 && phy_pkg::cycle - start < 400)
        wait_cycles(1);
      wait_cycles(4);
    end
    wait_cycles(40);
    if (monitor_state == MONITOR_RUN || monitor_go_ever)
      fail($sformatf("backpressure: restart completed, or bit 29 sent, while channel %0d holds %0d committed stores", last,
                     committed_waiting(last, far_event_pin)));
    out_ready_percent[last] = 100;
    wait_link(3000);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (committed_waiting(channel, far_event_pin) > 0)
        fail($sformatf("backpressure: channel %0d still owes %0d stores committed before the restart, which has completed",
                       channel, committed_waiting(channel, far_event_pin)));
  endtask

  // One PHY ready drop, or two 1 to 4 cycles apart, placed around the free of
  // one store at a time on an idle link, at every offset from 4 cycles before
  // the free to 4 after. The slot is free 4 cycles after the token is on the
  // RX pins, and the hub collects it a cycle later. With drops in the cycle
  // before the free and 3 cycles later, the credit is collected in the stage's
  // bubble after the first drop, and its beat then waits behind a spare
  // during the second.
  task automatic ready_drop_phase(int channel);
    int latency [5][9];
    int three_apart_max;
    set_load(1'b0, 1'b0);
    wait_cycles(100);
    phy_pkg::ready_mode = 0;
    far_ready_mode = 0;
    wait_cycles(40);
    for (int gap = 0; gap <= 4; gap++)
      for (int offset = 0; offset < 9; offset++)
        latency[gap][offset] = -1;
    for (int gap = 0; gap <= 4; gap++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        longint last_pin;
        longint first_drop;
        longint start;
        longint position;
        last_pin = far_token_pin[channel];
        start = phy_pkg::cycle;
        far_send(channel, 1);
        while (far_token_pin[channel] == last_pin && phy_pkg::cycle - start < 100)
          wait_cycles(1);
        first_drop = far_token_pin[channel] + 4 + offset;
        phy_pkg::ready_low_at.push_back(first_drop);
        if (gap > 0)
          phy_pkg::ready_low_at.push_back(first_drop + gap);
        while (last_credit_freed[channel] < start && phy_pkg::cycle - start < 200)
          wait_cycles(1);
        if (last_credit_freed[channel] < start) begin
          fail($sformatf("backpressure: no credit for the store of channel %0d sent in cycle %0d", channel, start));
          continue;
        end
        position = first_drop - last_credit_freed[channel];
        if (position >= -4 && position <= 4)
          latency[gap][position + 4] = last_credit_latency[channel];
        wait_cycles(20);
      end
    end
    phy_pkg::ready_mode = 1;
    far_ready_mode = 1;

    for (int gap = 0; gap <= 4; gap++) begin
      string row;
      row = "";
      for (int offset = 0; offset < 9; offset++) begin
        row = {row, latency[gap][offset] < 0 ? " -" : $sformatf(" %0d", latency[gap][offset])};
      end
      $display("backpressure: free to credit with %s, first drop 4 before to 4 after the free:%s",
               gap == 0 ? "one ready drop" : $sformatf("two ready drops %0d apart", gap), row);
    end
    three_apart_max = 0;
    for (int offset = 0; offset < 9; offset++)
      if (latency[3][offset] > three_apart_max)
        three_apart_max = latency[3][offset];
    $display("FIGURE free_to_credit_two_drops_cycles %0d", three_apart_max);
    if (latency[3][3] < 0)
      fail("backpressure: no store had ready drops in the cycle before its free and 3 cycles later, so that case was not run");
    for (int gap = 0; gap <= 4; gap++)
      for (int offset = 2; offset <= 6; offset++)
        if (latency[gap][offset] < 0)
          fail($sformatf("backpressure: %s with the first %0d cycles from the free was not run",
                         gap == 0 ? "one drop" : $sformatf("two drops %0d apart", gap), offset - 4));
  endtask

  task automatic run_backpressure();
    int fewest;
    set_load(1'b1, 1'b1);
    for (int channel = 0; channel < CHANNELS; channel++)
      out_ready_percent[channel] = 60;
    wait_cycles(1500);

    // every channel held, so several committed stores wait and then go out back to back
    for (int round = 0; round < 3; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        out_ready_percent[channel] = 0;
      wait_cycles(120 + 40 * round);
      for (int channel = 0; channel < CHANNELS; channel++)
        out_ready_percent[channel] = round == 2 ? 60 : 100;
      wait_cycles(200);
    end

    // one channel held off until the far die runs out of credits
    out_ready_percent[3] = 0;
    wait_cycles(1200);
    if (far_credit[3] != 0)
      fail($sformatf("backpressure: far credits of channel 3 at %0d, expected exhausted", far_credit[3]));

    // a far restart cannot finish while committed stores wait
    far_reset(10, far_slots);
    errors_expected[42] = 1'b1;
    wait_cycles(400);
    if (monitor_state == MONITOR_RUN || monitor_go_ever)
      fail("backpressure: restart completed, or bit 29 sent, while committed stores wait on channel 3");
    out_ready_percent[3] = 100;
    wait_link(3000);
    for (int channel = 0; channel < CHANNELS; channel++)
      out_ready_percent[channel] = 100;
    wait_cycles(600);
    fewest = SLOTS;
    for (int last = 0; last < CHANNELS; last++)
      restart_all_held(last, fewest);
    $display("backpressure: %0d far restarts with every channel held, at least %0d committed stores waiting on each", CHANNELS, fewest);
    wait_cycles(400);

    // Channel 1 alone at its top rate, every other store with its token in
    // the beat of the next header. The egress register is full, then ready is
    // high one cycle, low two and high again, at every phase of the stores.
    set_load(1'b0, 1'b0);
    wait_cycles(100);
    far_ready_mode = 0;
    far_data1_hold[1] = 2;
    far_load[1] = 1'b1;
    wait_cycles(60);
    for (int hold = 6; hold < 36; hold++) begin
      repeat (hold)
        out_ready_script[1].push_back(1'b0);
      out_ready_script[1].push_back(1'b1);
      out_ready_script[1].push_back(1'b0);
      out_ready_script[1].push_back(1'b0);
      repeat (20 + hold % 7)
        out_ready_script[1].push_back(1'b1);
      while (out_ready_script[1].size() > 0)
        wait_cycles(1);
    end
    far_load[1] = 1'b0;
    wait_cycles(100);
    far_data1_hold[1] = 0;
    far_ready_mode = 1;

    drain(5000);
    for (int offset = -1; offset <= 1; offset++)
      buffered_flit_round(3, offset);
    drain(5000);
    ready_drop_phase(4);
    drain(2000);
    check_counters();
    print_latency();
  endtask

  task automatic set_enable(logic [7:0] value);
    int id;
    id = request(2'd1, REG_ENABLE, 64'(value), CHECK_ENABLE, '0);
    enable_tag = int'(request_queue[request_queue.size() - 1].tag);
    // a channel may start again as soon as the write arrives, before its response
    monitor_enable = monitor_enable | value;
    wait_requests(2000);
  endtask

  task automatic run_disable();
    longint start;
    set_load(1'b1, 1'b1);
    wait_cycles(400);

    // channel 2 off while a store of it is half sent
    for (int round = 0; round < 3; round++) begin
      while (monitor_phase[2] == SEND_IDLE)
        wait_cycles(1);
      set_enable(8'hfb);
      start = phy_pkg::cycle;
      while (monitor_phase[2] != SEND_IDLE && phy_pkg::cycle - start < 100)
        wait_cycles(1);
      if (monitor_phase[2] != SEND_IDLE)
        fail("disable: the half-sent store of channel 2 was not finished");
      wait_cycles(200);
      set_enable(8'hff);
      wait_cycles(100);
    end

    // a disabled channel keeps taking stores up to SLOTS of them
    mesh_load[2] = 1'b0;
    start = phy_pkg::cycle;
    while ((tx_expect[2].size() > 0 || in_busy[2]) && phy_pkg::cycle - start < 3000)
      wait_cycles(1);
    set_enable(8'hfb);
    accepted_while_disabled[2] = 0;
    mesh_load[2] = 1'b1;
    wait_cycles(600);
    if (accepted_while_disabled[2] < SLOTS)
      fail($sformatf("disable: channel 2 took %0d stores while disabled, expected at least SLOTS (%0d)", accepted_while_disabled[2], SLOTS));

    // reserved sideband bit, processed without a restart
    far_reserved_next = 1'b1;
    wait_cycles(50);
    errors_expected[40] = 1'b1;

    // headers five beats apart across idle cycles
    far_ready_mode = 2;
    wait_cycles(800);
    far_ready_mode = 1;
    if (restart_entries != 1)
      fail($sformatf("disable: %0d restarts after the first", restart_entries - 1));
    check_register(REG_ERRORS, errors_expected, '1, "ERROR_STATUS after a reserved sideband bit");
    clear_errors();

    set_enable(8'hff);
    wait_cycles(400);
    drain(6000);
    check_counters();
    print_latency();
  endtask

  task automatic run_scan();
    set_load(1'b1, 1'b1);
    wait_cycles(300);
    fill_ports();
    // scan_en alone gates the outputs at once
    quiet_from.push_back(phy_pkg::cycle);
    quiet_to.push_back(phy_pkg::cycle);
    valid_hold_until = phy_pkg::cycle;
    scan_en = 1'b1;
    #0.1;
    if (mesh_in_ready != '0 || mesh_out_valid != '0)
      fail($sformatf("scan_en high: mesh_in_ready %b mesh_out_valid %b", mesh_in_ready, mesh_out_valid));
    wait_cycles(1);
    scan_en = 1'b0;
    block_reset(60, 1'b1);
    release_ports();
    wait_link(3000);
    wait_cycles(800);
    drain(4000);
    check_counters();
    print_latency();
  endtask

  // gate-level runs fill variables without an initial value at random
  task automatic clear_state();
    store_t empty;
    empty.header = '0;
    empty.data = '0;
    empty.drop = KEEP;
    empty.token_cycle = NEVER;
    empty.after_shared = 1'b0;
    reference_count[0] = 0;
    reference_count[1] = 0;
    previous_beat = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mesh_load[channel] = 1'b0;
      in_busy[channel] = 1'b0;
      in_store[channel] = empty;
      tx_sequence[channel] = 0;
      rx_sequence[channel] = 0;
      accepted[channel] = 0;
      accepted_while_disabled[channel] = 0;
      out_ready_percent[channel] = 100;
      out_hold[channel] = 1'b0;
      out_last_header[channel] = '0;
      out_last_data[channel] = '0;
      ready_low_cycle[channel] = NEVER;
      credit_ahead[channel] = 0;
      last_credit_freed[channel] = NEVER;
      last_credit_latency[channel] = 0;
      presented[channel] = 0;
      taken[channel] = 0;
      extra_tokens[channel] = 0;
      monitor_phase[channel] = SEND_IDLE;
      monitor_token_due[channel] = -1;
      monitor_last_header[channel] = NEVER;
      monitor_ring[channel] = 0;
      monitor_header[channel] = '0;
      monitor_data[channel] = '0;
      tokens_sent[channel] = 0;
      far_load[channel] = 1'b0;
      far_current[channel] = empty;
      far_phase[channel] = SEND_IDLE;
      far_last_header[channel] = NEVER;
      far_credit[channel] = 0;
      far_ring[channel] = 0;
      far_occupied[channel] = 0;
      far_land_ring[channel] = 0;
      far_credit_owed[channel] = 0;
      far_data1_hold[channel] = 0;
      spacing_exact[channel] = 1'b0;
      far_hold_this[channel] = 1'b0;
      far_hold_left[channel] = 0;
      far_token_pin[channel] = NEVER;
      far_gap_after_data1[channel] = 1'b0;
    end
  endtask

  // main sequence

  initial begin
    clear_state();
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9e37_79b9);
      phy_pkg::ready_seed = phy_pkg::ready_seed ^ (seed * 32'h85eb_ca6b);
      void'($urandom(seed));
    end
    void'($value$plusargs("far_slots=%d", far_slots));
    void'($value$plusargs("far_quiet=%d", far_quiet_cycles));
    // a longer link keeps more stale restart beats in flight across a reset
    if (test_name == "reset_local" || test_name == "reset_far")
      phy_pkg::link_latency = 12;
    case (test_name)
      "workload": watchdog_cycles = 40000;
      default: watchdog_cycles = 30000;
    endcase
    start_run();
    case (test_name)
      "workload": run_workload();
      "top_rate": run_top_rate();
      "token_atomic": run_token_atomic();
      "config": run_config();
      "reset_local": run_reset_local();
      "reset_far": run_reset_far();
      "ring_errors": run_ring_errors();
      "far_slots": run_far_slots();
      "backpressure": run_backpressure();
      "disable": run_disable();
      "scan": run_scan();
      "reference": run_reference();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", phy_pkg::cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  end

endmodule
