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
  logic                   push;
  logic                   chain;
  logic                   abandon;
  logic                   push_dropped;

  // The hub queue drops a flit that arrives while link_clear is high, so
  // pushes stop on the unregistered link_clear. Everything else follows the
  // registered copy, which keeps link_clear out of the staging memory paths.
  // A data 1 flit held back that way ends its store at once, since the store
  // is abandoned anyway, while a store whose header was dropped stays staged.
  assign push_ready = credits != '0 && !clear && (state == PUSH_HEADER || state == PUSH_DATA0 || state == PUSH_DATA1);
  assign push = push_ready && !link_clear;
  assign chain = state == PUSH_DATA1 && push_ready && staged_two;
  assign abandon = clear && (state == PUSH_DATA1 || (state == PUSH_DATA0 && !push_dropped));

  assign read_first = (state == IDLE && staged_one && !clear) || chain;
  assign read_next = chain;
  assign read_second = state == READ_WORD1;
  assign free = (state == PUSH_DATA1 && push_ready) || abandon;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      credits <= CREDIT_BITS'(QUEUE_DEPTH);
      link_tx_valid <= 1'b0;
      link_tx_kind <= KIND_HEADER;
      push_dropped <= 1'b0;
    end else begin
      link_tx_valid <= push;
      push_dropped <= link_tx_valid && link_clear;

      if (link_clear)
        credits <= CREDIT_BITS'(QUEUE_DEPTH);
      else
        credits <= credits + CREDIT_BITS'(link_tx_credit) - CREDIT_BITS'(push);

      case (state)
        IDLE:
          if (read_first)
            state <= READ_WORD1;
        READ_WORD1:
          state <= PUSH_HEADER;
        PUSH_HEADER:
          if (clear)
            state <= IDLE;
          else if (push)
            state <= PUSH_DATA0;
        PUSH_DATA0:
          if (clear)
            state <= IDLE;
          else if (push)
            state <= PUSH_DATA1;
        // PUSH_DATA1
        default:
          if (chain)
            state <= READ_WORD1;
          else if (clear || push_ready)
            state <= IDLE;
      endcase

      if (push) begin
        case (state)
          PUSH_HEADER:
            link_tx_kind <= KIND_HEADER;
          PUSH_DATA0:
            link_tx_kind <= KIND_DATA0;
          default:
            link_tx_kind <= KIND_DATA1;
        endcase
      end
    end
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

  assign low_load = state == READ_WORD1 || (push && state != PUSH_HEADER);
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
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (high_clock)
  );

  always_ff @(posedge high_clock) begin
    flit_high <= high_part;
  end

  assign link_tx_flit = {flit_high, flit_low};

endmodule
