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
  logic [COUNT_BITS-1:0] held;
  logic [COUNT_BITS-1:0] held_kept;
  logic [COUNT_BITS-1:0] held_taken;
  logic                  main_kept;
  logic                  spare_kept;
  logic                  spare_taken;
  logic                  ready_kept;
  logic                  ready_taken;
  logic [COUNT_BITS+2:0] control_kept;
  logic [COUNT_BITS+2:0] control_offered;
  logic [COUNT_BITS+2:0] control_next;

  // Reset and scan shift gate the flop at the port, because the partition
  // reset arrives one cycle before the flop can follow it.
  assign mesh_in_ready = ready && rst_n && !scan_en;
  assign take = mesh_in_valid && mesh_in_ready;

  // staging writes
  assign write_first = main_valid && !first_done && !port_busy;
  assign write_second = main_valid && first_done && !port_busy;

  // Skid moves. The data registers load whenever they could take a store, offered or not,
  // since mesh_in_valid arrives too late for a clock gate. Their valid bits say what they hold.
  assign main_from_spare = write_second && spare_valid;
  assign main_load = main_from_spare || (mesh_in_ready && (!main_valid || write_second));
  assign spare_load = mesh_in_ready && main_valid && !write_second;

  // Skid state, ready and the count of stores taken and not yet freed by tx_stream.
  // mesh_in_valid arrives late in the cycle, so their next values are worked out from registers
  // for a store offered and for none, reset included, and mesh_in_valid only selects. With a
  // take, the main register always ends up full.
  assign held_kept = held - COUNT_BITS'(free);
  assign held_taken = held + COUNT_BITS'(!free);
  assign main_kept = main_from_spare || (main_valid && !write_second);
  assign spare_kept = spare_valid && !main_from_spare;
  assign spare_taken = spare_kept || (main_valid && !write_second);
  assign ready_kept = !(main_kept && spare_kept) && held_kept < COUNT_BITS'(SLOTS);
  assign ready_taken = !spare_taken && held_taken < COUNT_BITS'(SLOTS);

  assign control_kept = rst_n ? {ready_kept, main_kept, spare_kept, held_kept} : '0;
  assign control_offered = mesh_in_ready ? {ready_taken, 1'b1, spare_taken, held_taken} : control_kept;

  late_select #(
    .WIDTH (COUNT_BITS + 3)
  ) u_offer_select (
    .select     (mesh_in_valid),
    .when_set   (control_offered),
    .when_clear (control_kept),
    .result     (control_next)
  );

  always_ff @(posedge clk) begin
    {ready, main_valid, spare_valid, held} <= control_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_done <= 1'b0;
    else if (write_first)
      first_done <= 1'b1;
    else if (write_second)
      first_done <= 1'b0;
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
