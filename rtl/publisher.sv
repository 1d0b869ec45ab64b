// Publishes committed landing slots on the mesh egress port in token order.
// A publish reads header word 0 with both data banks, then header word 1, and
// loads the egress register from the memories' own read registers in the cycle
// after, so a token seen at the partition input is on mesh_out five cycles
// after it left the PHY. slot_free is high in the cycle before the store is
// presented, which is also the cycle that loads the egress register.
module publisher
  import crayfish_pkg::*;
#(
  localparam int WORD_BITS = HEADER_BITS / 2
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // landing reads
  input  logic                   publish_ready,
  input  logic [SLOT_BITS-1:0]   publish_slot,
  output logic                   read_first,
  output logic                   read_second,
  output logic [SLOT_BITS-1:0]   read_second_slot,
  output logic                   holding,

  input  logic [WORD_BITS-1:0]   header_read_data,
  input  logic [FLIT_BITS-1:0]   bank0_read_data,
  input  logic [FLIT_BITS-1:0]   bank1_read_data,

  // mesh egress
  output logic                   egress_valid,
  input  logic                   egress_taken,
  output logic [HEADER_BITS-1:0] egress_header,
  output logic [DATA_BITS-1:0]   egress_data,

  output logic                   slot_free
);

  // A read store waits for an empty egress register with its data in the
  // memory read registers and the word 0 register, and no new publish starts
  // meanwhile. Loading only into an empty register costs nothing, since
  // publishes are two cycles apart anyway, and it lets slot_free be a flop
  // that also serves as the load enable.
  logic complete;
  logic egress_load;
  logic egress_valid_next;

  assign egress_load = slot_free;
  assign read_first = publish_ready && !read_second && (!complete || egress_load);
  assign holding = read_second || (complete && !egress_load);
  assign egress_valid_next = egress_load || (egress_valid && !egress_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_second <= 1'b0;
      complete <= 1'b0;
      slot_free <= 1'b0;
      egress_valid <= 1'b0;
    end else begin
      read_second <= read_first;
      complete <= holding;
      slot_free <= holding && !egress_valid_next;
      egress_valid <= egress_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first)
      read_second_slot <= publish_slot;
  end

  // header word 0, held while word 1 is read
  logic                 word0_clock;
  logic [WORD_BITS-1:0] word0;

  clock_gate u_word0_gate (
    .clk         (clk),
    .enable      (read_second),
    .test_enable (scan_en),
    .gated_clk   (word0_clock)
  );

  always_ff @(posedge word0_clock) begin
    word0 <= header_read_data;
  end

  // egress register
  logic egress_clock;

  clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_load),
    .test_enable (scan_en),
    .gated_clk   (egress_clock)
  );

  always_ff @(posedge egress_clock) begin
    egress_header[WORD_BITS-1:0] <= word0;
    egress_header[HEADER_BITS-1:WORD_BITS] <= header_read_data;
    egress_data <= {bank1_read_data, bank0_read_data};
  end

endmodule
