// One channel's flit queue beside the arbiter. The partition pushes only when
// it holds a credit, so the queue never overflows, and every pop returns one
// credit through a flop. The head flit is read straight from the entry
// registers, and its valid bit and kind are kept in their own flops, so the
// arbiter's eligibility starts from registers in the cycle after a push.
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

  // to the arbiter
  input  logic                 pop,
  output logic                 head_valid,
  output logic [1:0]           head_kind,
  output logic [FLIT_BITS-1:0] head_flit
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0]  read_select;
  logic [POINTER_BITS:0]   count;
  logic [QUEUE_DEPTH-1:0]  next_select;
  logic [1:0]              next_kind;
  logic                    write;
  logic                    read;

  assign write = push && !clear;
  assign read = pop && head_valid;
  assign next_select = {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};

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

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic entry_load;
    logic entry_clk;

    assign entry_load = write && (write_pointer == POINTER_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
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
  // AND-OR level of the head flit instead of a two-level mux.
  always_comb begin
    head_flit = '0;
    next_kind = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_flit = head_flit | (read_select[i] ? entry_flit[i] : '0);
      next_kind = next_kind | (next_select[i] ? entry_kind[i] : '0);
    end
  end

  // head status for the next cycle
  // The kind behind the head is looked up from registers, so the pop only
  // steers the last select.

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      head_valid <= 1'b0;
      head_kind <= KIND_HEADER;
    end else begin
      if (read) begin
        head_valid <= (count > (POINTER_BITS + 1)'(1)) || write;
        head_kind <= (count > (POINTER_BITS + 1)'(1)) ? next_kind : push_kind;
      end else if (!head_valid) begin
        head_valid <= write;
        head_kind <= push_kind;
      end
    end
  end

endmodule
