`timescale 1ns/1ps
// Scan shift of crayfish_sb with its partition netlists: 32 partition chains and the top's 8
module scan_shift_sb_tb;

  logic clk = 1'b0;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic [7:0] mesh_in_ready;
  logic [7:0] mesh_out_valid;
  logic done;

  // 100 MHz shift clock
  always #5 clk = !clk;

  // rst_n is held asserted through shift
  crayfish_sb dut (
    .clk             (clk),
    .rst_n           (1'b0),
    .mesh_in_valid   (8'd0),
    .mesh_in_ready   (mesh_in_ready),
    .mesh_in_header  ('0),
    .mesh_in_data    ('0),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_ready  (8'hff),
    .mesh_out_header (),
    .mesh_out_data   (),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // tx_valid is read at the PHY's pin
  scan_shift_check #(
    .CHAINS     (40),
    .QUIET_BITS (17)
  ) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .quiet    ({dut.u_phy.tx_valid, mesh_out_valid, mesh_in_ready}),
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
