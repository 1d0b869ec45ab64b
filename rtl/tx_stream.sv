// Sends the oldest staged store to the hub queue as a header flit, data 0 and
// data 1, one push per flit and one flit credit per push. Header word 0 goes
// into the flit register while word 1 is read, and the rest of each flit comes
// straight from the memories' read registers, which hold their data until the
// next read. During link_clear a store whose header has entered the hub queue
// is abandoned and its slot freed, and the credits return to QUEUE_DEPTH.
module tx_stream
  import crayfish_pkg::*;
#(
  localparam int WORD_BITS = HEADER_BITS / 2
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,
  input  logic                   link_clear,

  // staging reads
  input  logic                   staged_one,
  input  logic                   staged_two,
  output logic                   read_first,
  output logic                   read_next,
  output logic                   read_second,
  output logic                   free,
  input  logic [WORD_BITS-1:0]   header_read_data,
  input  logic [FLIT_BITS-1:0]   bank0_read_data,
  input  logic [FLIT_BITS-1:0]   bank1_read_data,

  // hub queue
  output logic                   link_tx_valid,
  output logic [1:0]             link_tx_kind,
  output logic [FLIT_BITS-1:0]   link_tx_flit,
  input  logic                   link_tx_credit
);

  typedef enum logic [2:0] {
    IDLE,
    READ_WORD1,
    PUSH_HEADER,
    PUSH_DATA0,
    PUSH_DATA1
  } state_t;

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

  state_t                 state;
  logic [CREDIT_BITS-1:0] credits;
  logic                   push_ready;
  logic                   chain;
  logic                   abandon;
  logic                   push_dropped;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic [CREDIT_BITS-1:0] credits_returned;
  logic [CREDIT_BITS-1:0] credits_counted;
  logic [CREDIT_BITS-1:0] credits_next;

  // The hub queue drops a flit that arrives while link_clear is high, so
  // pushes stop on the unregistered link_clear. Everything else follows the
  // registered copy, which keeps link_clear out of the staging memory paths.
  // A data 1 flit held back that way ends its store at once, since the store
  // is abandoned anyway, while a store whose header was dropped stays staged.
  assign push_ready = credits != '0 && !clear && (state == PUSH_HEADER || state == PUSH_DATA0 || state == PUSH_DATA1);
  assign chain = state == PUSH_DATA1 && push_ready && staged_two;
  assign abandon = clear && (state == PUSH_DATA1 || (state == PUSH_DATA0 && !push_dropped));

  assign read_first = (state == IDLE && staged_one && !clear) || chain;
  assign read_next = chain;
  assign read_second = state == READ_WORD1;
  assign free = (state == PUSH_DATA1 && push_ready) || abandon;

  // link_tx_credit and link_clear arrive late in the cycle, so the count is worked out from
  // registers for a credit and for none, reset included, and each of them only selects. Without
  // link_clear, push is push_ready.
  assign credits_kept = rst_n ? credits - CREDIT_BITS'(push_ready) : CREDIT_BITS'(QUEUE_DEPTH);
  assign credits_returned = rst_n ? credits + CREDIT_BITS'(!push_ready) : CREDIT_BITS'(QUEUE_DEPTH);

  late_select #(
    .WIDTH (CREDIT_BITS)
  ) u_credit_select (
    .select     (link_tx_credit),
    .when_set   (credits_returned),
    .when_clear (credits_kept),
    .result     (credits_counted)
  );

  late_select #(
    .WIDTH (CREDIT_BITS)
  ) u_clear_select (
    .select     (link_clear),
    .when_set   (CREDIT_BITS'(QUEUE_DEPTH)),
    .when_clear (credits_counted),
    .result     (credits_next)
  );

  always_ff @(posedge clk) begin
    credits <= credits_next;
  end

  // State, valid, kind and the drop flag, worked out from registers for link_clear low and
  // high, which selects late in the cycle.
  localparam int CONTROL_BITS = $bits(state_t) + 4;

  logic [CONTROL_BITS-1:0] control_open;
  logic [CONTROL_BITS-1:0] control_held;
  logic [CONTROL_BITS-1:0] control_next;

  // Every signal is an argument, so that a simulator re-evaluates the assignments below
  // whenever one of them changes.
  function automatic logic [CONTROL_BITS-1:0] control_after(
    input logic       held,
    input state_t     now,
    input logic       ready,
    input logic       first,
    input logic       cleared,
    input logic       chained,
    input logic [1:0] kind,
    input logic       valid,
    input logic       reset_n
  );
    state_t     next_state;
    logic [1:0] next_kind;
    logic       pushed;

    pushed = ready && !held;
    next_state = now;
    next_kind = kind;
    case (now)
      IDLE:
        if (first)
          next_state = READ_WORD1;
      READ_WORD1:
        next_state = PUSH_HEADER;
      PUSH_HEADER:
        if (cleared)
          next_state = IDLE;
        else if (pushed)
          next_state = PUSH_DATA0;
      PUSH_DATA0:
        if (cleared)
          next_state = IDLE;
        else if (pushed)
          next_state = PUSH_DATA1;
      // PUSH_DATA1
      default:
        if (chained)
          next_state = READ_WORD1;
        else if (cleared || ready)
          next_state = IDLE;
    endcase

    if (pushed) begin
      case (now)
        PUSH_HEADER:
          next_kind = KIND_HEADER;
        PUSH_DATA0:
          next_kind = KIND_DATA0;
        default:
          next_kind = KIND_DATA1;
      endcase
    end

    if (!reset_n)
      return {IDLE, 1'b0, KIND_HEADER, 1'b0};
    return {next_state, pushed, next_kind, valid && held};
  endfunction

  assign control_open = control_after(1'b0, state, push_ready, read_first, clear, chain, link_tx_kind,
                                      link_tx_valid, rst_n);
  assign control_held = control_after(1'b1, state, push_ready, read_first, clear, chain, link_tx_kind,
                                      link_tx_valid, rst_n);

  late_select #(
    .WIDTH (CONTROL_BITS)
  ) u_control_select (
    .select     (link_clear),
    .when_set   (control_held),
    .when_clear (control_open),
    .result     (control_next)
  );

  always_ff @(posedge clk) begin
    {state, link_tx_valid, link_tx_kind, push_dropped} <= control_next;
  end

  // Flit register in three parts. The low word also takes header word 0 in
  // READ_WORD1, since the header memory's read register moves on to word 1.
  logic                          low_load;
  logic                          low_clock;
  logic                          high_clock;
  logic [WORD_BITS-1:0]          flit_low;
  logic [FLIT_BITS-1:WORD_BITS]  flit_high;
  logic [FLIT_BITS-1:WORD_BITS]  high_part;
  logic [FLIT_BITS-1:0]          bank_flit;

  // The flit register loads on push_ready, since link_clear arrives too late for a clock gate.
  // A flit that link_clear holds back is loaded again before it is pushed, or abandoned.
  assign low_load = state == READ_WORD1 || (push_ready && state != PUSH_HEADER);
  assign bank_flit = state == PUSH_DATA0 ? bank0_read_data : bank1_read_data;

  always_comb begin
    high_part = bank_flit[FLIT_BITS-1:WORD_BITS];
    if (state == PUSH_HEADER) begin
      high_part = '0;
      high_part[HEADER_BITS-1:WORD_BITS] = header_read_data;
    end
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_load),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    flit_low <= state == READ_WORD1 ? header_read_data : bank_flit[WORD_BITS-1:0];
  end

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (push_ready),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    flit_high <= high_part;
  end

  assign link_tx_flit = {flit_high, flit_low};

endmodule
