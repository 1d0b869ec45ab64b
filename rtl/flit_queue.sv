// One channel's flit queue beside the arbiter. The partition pushes only when
// it holds a credit, so the queue never overflows, and every pop returns one
// credit through a flop. The head is read straight from the entry registers
// so the arbiter can grant it in the cycle after it was written.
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
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    write;
  logic                    read;

  assign write = push && !clear;
  assign read = pop && head_valid;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(write) - (POINTER_BITS + 1)'(read);
    end
  end

  assign head_valid = (count != '0);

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

  assign head_kind = entry_kind[read_pointer];
  assign head_flit = entry_flit[read_pointer];

endmodule
