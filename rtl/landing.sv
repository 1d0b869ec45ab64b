// Landing memories of one channel: two data banks and the header memory, with
// the ring pointers and the count of committed stores. Publish reads always
// take the port, so every memory has a one-entry write buffer that drains in
// the next free cycle. A publish starts only when no header word is waiting
// in its buffer, which keeps the header buffer from overflowing and means no
// publish read ever finds its word in a buffer.
module landing
  import crayfish_pkg::*;
#(
  localparam int WORD_BITS = HEADER_BITS / 2
)
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   clear,

  // flits of the store being received
  input  logic                   write_header,
  input  logic                   write_data0,
  input  logic                   write_data1,
  input  logic [FLIT_BITS-1:0]   write_flit,
  input  logic                   commit,
  output logic [SLOT_BITS-1:0]   expected_slot,

  // publish reads
  output logic                   publish_ready,
  output logic [SLOT_BITS-1:0]   publish_slot,
  input  logic                   read_first,
  input  logic                   read_second,
  input  logic [SLOT_BITS-1:0]   read_second_slot,
  input  logic                   publish_holding,

  // read data
  output logic [WORD_BITS-1:0]   header_read_data,
  output logic [FLIT_BITS-1:0]   bank0_read_data,
  output logic [FLIT_BITS-1:0]   bank1_read_data,

  output logic                   empty
);

  // ring pointers and committed count
  logic [SLOT_BITS-1:0]  receive_pointer;
  logic [SLOT_BITS-1:0]  commit_pointer;
  logic [SLOT_BITS-1:0]  publish_pointer;
  logic [COUNT_BITS-1:0] committed;
  logic [COUNT_BITS-1:0] committed_next;
  logic                  ring_reset;

  assign expected_slot = receive_pointer;
  assign publish_slot = publish_pointer;
  assign committed_next = committed + COUNT_BITS'(commit) - COUNT_BITS'(read_first);
  assign ring_reset = clear && committed_next == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_pointer <= '0;
      commit_pointer <= '0;
      publish_pointer <= '0;
      committed <= '0;
      empty <= 1'b1;
    end else begin
      committed <= committed_next;
      empty <= committed_next == '0 && !read_first && !publish_holding;

      // A header may share its beat with the previous store's token, so the
      // store being received has its own pointer. Uncommitted stores are
      // dropped by moving it back to the commit point.
      if (ring_reset)
        receive_pointer <= '0;
      else if (clear)
        receive_pointer <= commit_pointer;
      else if (write_data1)
        receive_pointer <= next_slot(receive_pointer);

      if (ring_reset)
        commit_pointer <= '0;
      else if (commit)
        commit_pointer <= next_slot(commit_pointer);

      if (ring_reset)
        publish_pointer <= '0;
      else if (read_first)
        publish_pointer <= next_slot(publish_pointer);
    end
  end

  // A publish starts only once the header buffer is empty. Letting a lone
  // committed store start past a pending word overflows the buffer after an
  // egress stall, when the next header shares a beat with the token.
  logic header_pending;

  assign publish_ready = (committed != '0 || commit) && !header_pending;

  // header memory, word 0 at row 2*slot and word 1 at row 2*slot+1
  logic                   header_port_busy;
  logic [HEADER_BITS-1:0] header_buffer;
  logic [SLOT_BITS-1:0]   header_buffer_slot;
  logic [1:0]             header_buffer_pending;
  logic [1:0]             header_pending_next;
  logic                   header_buffer_load;
  logic                   header_drain;
  logic                   header_write_enable;
  logic [6:0]             header_write_address;
  logic [WORD_BITS-1:0]   header_write_word;
  logic                   header_enable;
  logic [6:0]             header_address;

  assign header_port_busy = read_first || read_second;
  assign header_pending = header_buffer_pending != 2'b00;

  assign header_buffer_load = write_header;
  assign header_drain = !header_port_busy && !write_header && header_pending;

  // a new header writes word 0 at once if the port is free
  always_comb begin
    header_pending_next = header_buffer_pending;
    if (write_header)
      header_pending_next = header_port_busy ? 2'b11 : 2'b10;
    else if (header_drain)
      header_pending_next = header_buffer_pending[0] ? {header_buffer_pending[1], 1'b0} : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      header_buffer_pending <= 2'b00;
    else
      header_buffer_pending <= header_pending_next;
  end

  // Buffer overflow. The check waits for a known reset, so four-state
  // simulation does not flag the unknown start.
  always_ff @(posedge clk) begin
    assert (rst_n !== 1'b1 || !write_header || !header_pending)
      else $error("landing: header arrived while a buffered header word was still pending");
  end

  logic header_buffer_clock;

  clock_gate u_header_buffer_gate (
    .clk         (clk),
    .enable      (header_buffer_load),
    .test_enable (scan_en),
    .gated_clk   (header_buffer_clock)
  );

  always_ff @(posedge header_buffer_clock) begin
    header_buffer <= write_flit[HEADER_BITS-1:0];
    header_buffer_slot <= receive_pointer;
  end

  always_comb begin
    header_write_enable = 1'b0;
    header_write_address = {receive_pointer, 1'b0};
    header_write_word = write_flit[WORD_BITS-1:0];
    if (write_header && !header_port_busy) begin
      header_write_enable = 1'b1;
    end else if (header_drain) begin
      header_write_enable = 1'b1;
      header_write_address = {header_buffer_slot, !header_buffer_pending[0]};
      header_write_word = header_buffer_pending[0] ? header_buffer[WORD_BITS-1:0] : header_buffer[HEADER_BITS-1:WORD_BITS];
    end
  end

  always_comb begin
    header_enable = header_port_busy || header_write_enable;
    if (read_first)
      header_address = {publish_pointer, 1'b0};
    else if (read_second)
      header_address = {read_second_slot, 1'b1};
    else
      header_address = header_write_address;
  end

  sram_128x64 u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (!header_port_busy),
    .address    (header_address),
    .write_data (header_write_word),
    .read_data  (header_read_data)
  );

  // Data banks. A write deferred by a publish read drains in the next cycle,
  // because two publish reads are never adjacent and writes to one bank are at
  // least five beats apart. A publish read therefore never finds its row in
  // the buffer, and the banks need no bypass.
  logic [1:0] bank_write;

  assign bank_write = {write_data1, write_data0};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                 buffer_valid;
    logic [SLOT_BITS-1:0] buffer_slot;
    logic [FLIT_BITS-1:0] buffer_flit;
    logic                 buffer_load;
    logic                 write_enable;
    logic [SLOT_BITS-1:0] address;
    logic [FLIT_BITS-1:0] read_data;
    logic                 buffer_clock;

    assign buffer_load = read_first && bank_write[bank];
    assign write_enable = !read_first && (bank_write[bank] || buffer_valid);

    always_ff @(posedge clk) begin
      if (!rst_n)
        buffer_valid <= 1'b0;
      else if (buffer_load)
        buffer_valid <= 1'b1;
      else if (!read_first && !bank_write[bank])
        buffer_valid <= 1'b0;
    end

    always_ff @(posedge clk) begin
      assert (rst_n !== 1'b1 || !buffer_load || !buffer_valid)
        else $error("landing: data flit deferred while the bank buffer was still pending");
    end

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (buffer_load),
      .test_enable (scan_en),
      .gated_clk   (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      buffer_flit <= write_flit;
      buffer_slot <= receive_pointer;
    end

    always_comb begin
      if (read_first)
        address = publish_pointer;
      else if (bank_write[bank])
        address = receive_pointer;
      else
        address = buffer_slot;
    end

    sram_64x256 u_bank (
      .clk        (clk),
      .enable     (read_first || write_enable),
      .write      (!read_first),
      .address    (address),
      .write_data (bank_write[bank] ? write_flit : buffer_flit),
      .read_data  (read_data)
    );
  end

  assign bank0_read_data = g_bank[0].read_data;
  assign bank1_read_data = g_bank[1].read_data;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

endmodule
