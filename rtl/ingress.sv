// Mesh ingress port of one channel. A two-entry skid (a main register that
// feeds staging and a spare behind it) takes the stores, so mesh_in_ready comes
// from a flop. The main store is written to staging in two cycles that the
// staging header port leaves free. Stores in the skid count against the SLOTS
// staging entries, so a taken store always finds a slot.
module ingress
  import crayfish_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // mesh ingress
  input  logic                   mesh_in_valid,
  output logic                   mesh_in_ready,
  input  logic [HEADER_BITS-1:0] mesh_in_header,
  input  logic [DATA_BITS-1:0]   mesh_in_data,

  // staging
  input  logic                   port_busy,
  input  logic                   free,
  output logic                   write_first,
  output logic                   write_second,
  output logic [HEADER_BITS-1:0] write_header,
  output logic [DATA_BITS-1:0]   write_data
);

  logic                  ready;
  logic                  take;
  logic                  main_valid;
  logic                  spare_valid;
  logic                  first_done;
  logic                  main_load;
  logic                  main_from_spare;
  logic                  spare_load;
  logic                  main_valid_next;
  logic                  spare_valid_next;
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] held_next;

  // Reset and scan shift gate the flop at the port, because the partition
  // reset arrives one cycle before the flop can follow it.
  assign mesh_in_ready = ready && rst_n && !scan_en;
  assign take = mesh_in_valid && mesh_in_ready;

  // staging writes
  assign write_first = main_valid && !first_done && !port_busy;
  assign write_second = main_valid && first_done && !port_busy;

  // skid moves
  assign main_from_spare = write_second && spare_valid;
  assign main_load = main_from_spare || (take && (!main_valid || write_second));
  assign spare_load = take && main_valid && !write_second;
  assign main_valid_next = main_load || (main_valid && !write_second);
  assign spare_valid_next = spare_load || (spare_valid && !main_from_spare);

  // stores taken and not yet freed by tx_stream
  assign held_next = held + COUNT_BITS'(take) - COUNT_BITS'(free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
      first_done <= 1'b0;
      held <= '0;
    end else begin
      ready <= !(main_valid_next && spare_valid_next) && held_next < COUNT_BITS'(SLOTS);
      main_valid <= main_valid_next;
      spare_valid <= spare_valid_next;
      held <= held_next;

      if (write_first)
        first_done <= 1'b1;
      else if (write_second)
        first_done <= 1'b0;
    end
  end

  // main and spare registers
  logic main_clock;
  logic spare_clock;
  logic [HEADER_BITS-1:0] spare_header;
  logic [DATA_BITS-1:0]   spare_data;

  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    write_header <= main_from_spare ? spare_header : mesh_in_header;
    write_data <= main_from_spare ? spare_data : mesh_in_data;
  end

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_header <= mesh_in_header;
    spare_data <= mesh_in_data;
  end

endmodule
