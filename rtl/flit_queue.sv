// One channel's flit queue beside the arbiter. The partition pushes only when
// it holds a credit, so the queue never overflows, and every pop returns one
// credit through a flop.
//
// A granted head leaves in the cycle after its grant: the grant is registered
// here, and tx_beat reads the head flit in that cycle under its own registered
// copy of the grant. Meanwhile the arbiter is offered the entry behind the
// head, so one channel can still be granted in consecutive cycles. The valid
// bits and kinds of the head and of the entry behind it are kept in their own
// flops, so the offer is a select between registers, steered by a register.
module flit_queue
  import crayfish_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 clear,

  // from the partition
  input  logic                 push,
  input  logic [1:0]           push_kind,
  input  logic [FLIT_BITS-1:0] push_flit,
  output logic                 credit,

  // to and from the arbiter
  input  logic                 grant,
  output logic                 offer_valid,
  output logic [1:0]           offer_kind,

  // to tx_beat, in the cycle after a grant
  output logic [1:0]           head_kind,
  output logic [FLIT_BITS-1:0] head_flit
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0]  read_select;
  logic [POINTER_BITS:0]   count;
  logic [QUEUE_DEPTH-1:0]  next_select;
  logic                    pop_pending;
  logic                    head_valid;
  logic                    second_valid;
  logic [1:0]              second_kind;
  logic                    write;
  logic                    read;

  assign write = push && !clear;
  assign read = pop_pending && head_valid;
  assign next_select = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};

  // the head granted in the previous cycle leaves now
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pop_pending <= 1'b0;
    end else begin
      pop_pending <= grant;
    end
  end

  assign offer_valid = pop_pending ? second_valid : head_valid;
  assign offer_kind = pop_pending ? second_kind : head_kind;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_select <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_select <= next_select;
      end
      count <= count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

  // returned credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= read && !clear;
    end
  end

  // entries
  logic [1:0]           entry_kind [QUEUE_DEPTH];
  logic [FLIT_BITS-1:0] entry_flit [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_load;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_load[i] = write && (write_pointer == POINTER_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]           stored_kind;
    logic [FLIT_BITS-1:0] stored_flit;

    always_ff @(posedge entry_clk) begin
      stored_kind <= push_kind;
      stored_flit <= push_flit;
    end

    assign entry_kind[i] = stored_kind;
    assign entry_flit[i] = stored_flit;
  end

  // The read side uses a one-hot select, so each select flop drives one
  // AND-OR level of the head flit instead of a two-level mux. Each 64 bits of
  // the head take that select from a copy of their own, which holds in this
  // cycle what read_select holds: with one select register for all 256 bits,
  // its buffer chain was the slowest path into tx_beat at the grant stage's
  // tree (record "Top, grant stage trial").
  localparam int HEAD_GROUP = 64;
  localparam int HEAD_COPIES = FLIT_BITS / HEAD_GROUP;

  logic [QUEUE_DEPTH-1:0] read_select_next;

  assign read_select_next = clear ? QUEUE_DEPTH'(1) : (read ? next_select : read_select);

  // Registers start at arbitrary values in simulation, so the checks below
  // wait until a reset has been applied. Only assertions read the flag, and
  // synthesis removes it with them.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_applied <= 1'b1;
  end

  for (genvar k = 0; k < HEAD_COPIES; k++) begin : g_head
    logic [QUEUE_DEPTH-1:0] select;

    select_copy #(.WIDTH(QUEUE_DEPTH), .RESET(QUEUE_DEPTH'(1))) u_copy (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_select_next),
      .q     (select)
    );

    always_comb begin
      head_flit[k*HEAD_GROUP +: HEAD_GROUP] = '0;
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        head_flit[k*HEAD_GROUP +: HEAD_GROUP] = head_flit[k*HEAD_GROUP +: HEAD_GROUP]
          | (select[i] ? entry_flit[i][k*HEAD_GROUP +: HEAD_GROUP] : '0);
      end
    end

    // every copy holds what read_select holds
    always_ff @(posedge clk) begin
      assert (!reset_applied || rst_n !== 1'b1 || select == read_select)
        else $error("flit_queue: head select copy %0d differs from the read select", k);
    end
  end

  // head status for the next cycle
  // Both kinds are looked up at the next cycle's read select, with the kind
  // being pushed in this cycle taken from the push itself.
  logic [POINTER_BITS:0]  count_next;
  logic [QUEUE_DEPTH-1:0] select_next;
  logic [QUEUE_DEPTH-1:0] second_select_next;
  logic [1:0]             head_kind_next;
  logic [1:0]             second_kind_next;

  assign count_next = count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
  assign select_next = read ? next_select : read_select;
  assign second_select_next = {select_next[QUEUE_DEPTH-2:0], select_next[QUEUE_DEPTH-1]};

  always_comb begin
    head_kind_next = '0;
    second_kind_next = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_kind_next = head_kind_next | (select_next[i] ? (entry_load[i] ? push_kind : entry_kind[i]) : 2'b00);
      second_kind_next = second_kind_next | (second_select_next[i] ? (entry_load[i] ? push_kind : entry_kind[i]) : 2'b00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      head_kind <= KIND_HEADER;
      second_valid <= 1'b0;
      second_kind <= KIND_HEADER;
    end else begin
      head_valid <= (count_next != '0);
      head_kind <= (count_next != '0) ? head_kind_next : KIND_HEADER;
      second_valid <= (count_next > (POINTER_BITS + 1)'(1));
      second_kind <= (count_next > (POINTER_BITS + 1)'(1)) ? second_kind_next : KIND_HEADER;
    end
  end

endmodule
