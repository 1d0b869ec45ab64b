`timescale 1ns/1ps
// Scan shift of the channel partition netlist
module scan_shift_channel_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic mesh_in_ready;
  logic mesh_out_valid;
  logic done;

  // 100 MHz shift clock
  always #5 clk = !clk;

  // rst_n is held asserted through shift
  crayfish_channel dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .channel_id      (3'd0),
    .mesh_in_valid   (1'b0),
    .mesh_in_ready   (mesh_in_ready),
    .mesh_in_header  ('0),
    .mesh_in_data    ('0),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_ready  (1'b1),
    .mesh_out_header (),
    .mesh_out_data   (),
    .link_tx_valid   (),
    .link_tx_kind    (),
    .link_tx_flit    (),
    .link_tx_credit  (1'b0),
    .link_rx_valid   (1'b0),
    .link_rx_lane    ('0),
    .link_rx_flit    ('0),
    .link_rx_token   ('0),
    .slot_free       (),
    .rx_empty        (),
    .rx_error        (),
    .link_clear      (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  scan_shift_check #(
    .CHAINS     (4),
    .QUIET_BITS (2)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .quiet    ({mesh_out_valid, mesh_in_ready}),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

  // watchdog
  initial begin
    #100ms;
    $display("SCAN_SHIFT FAIL watchdog");
    $finish;
  end

endmodule
