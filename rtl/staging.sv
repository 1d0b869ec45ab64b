// Staging memories of one channel, kept as a FIFO of SLOTS stores. Ingress
// writes a store in two cycles (both data rows with header word 0, then header
// word 1), and the store counts as staged once word 1 is in. tx_stream reads
// have the port first, and ingress writes only in the cycles they leave free.
module staging
  import crayfish_pkg::*;
#(
  localparam int WORD_BITS = HEADER_BITS / 2
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ingress writes
  input  logic                   write_first,
  input  logic                   write_second,
  input  logic [HEADER_BITS-1:0] write_header,
  input  logic [DATA_BITS-1:0]   write_data,

  // tx_stream reads
  input  logic                   read_first,
  input  logic                   read_next,
  input  logic                   read_second,
  input  logic                   free,
  output logic                   port_busy,
  output logic                   staged_one,
  output logic                   staged_two,

  output logic [WORD_BITS-1:0]   header_read_data,
  output logic [FLIT_BITS-1:0]   bank0_read_data,
  output logic [FLIT_BITS-1:0]   bank1_read_data
);

  // FIFO pointers
  logic [SLOT_BITS-1:0]  write_pointer;
  logic [SLOT_BITS-1:0]  read_pointer;
  logic [SLOT_BITS-1:0]  read_pointer_next;
  logic [COUNT_BITS-1:0] staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_pointer_next <= SLOT_BITS'(1);
      staged <= '0;
    end else begin
      staged <= staged + COUNT_BITS'(write_second) - COUNT_BITS'(free);

      if (write_second)
        write_pointer <= next_slot(write_pointer);

      if (free) begin
        read_pointer <= read_pointer_next;
        read_pointer_next <= next_slot(read_pointer_next);
      end
    end
  end

  assign staged_one = staged != '0;
  assign staged_two = staged > COUNT_BITS'(1);
  assign port_busy = read_first || read_second;

  // A first read in the cycle that frees the previous store names the slot
  // after the read pointer. A second read always follows its first read by one
  // cycle, and by then the read pointer has moved to its slot.
  logic [SLOT_BITS-1:0] read_slot;

  assign read_slot = read_next ? read_pointer_next : read_pointer;

  // header memory, word 0 at row 2*slot and word 1 at row 2*slot+1
  logic [6:0] header_address;

  always_comb begin
    if (read_first)
      header_address = {read_slot, 1'b0};
    else if (read_second)
      header_address = {read_pointer, 1'b1};
    else
      header_address = {write_pointer, write_second};
  end

  sram_128x64 u_header (
    .clk        (clk),
    .enable     (port_busy || write_first || write_second),
    .write      (!port_busy),
    .address    (header_address),
    .write_data (write_second ? write_header[HEADER_BITS-1:WORD_BITS] : write_header[WORD_BITS-1:0]),
    .read_data  (header_read_data)
  );

  // data banks
  logic [SLOT_BITS-1:0] bank_address;

  assign bank_address = read_first ? read_slot : write_pointer;

  sram_64x256 u_bank0 (
    .clk        (clk),
    .enable     (read_first || write_first),
    .write      (!read_first),
    .address    (bank_address),
    .write_data (write_data[FLIT_BITS-1:0]),
    .read_data  (bank0_read_data)
  );

  sram_64x256 u_bank1 (
    .clk        (clk),
    .enable     (read_first || write_first),
    .write      (!read_first),
    .address    (bank_address),
    .write_data (write_data[DATA_BITS-1:FLIT_BITS]),
    .read_data  (bank1_read_data)
  );

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

endmodule
