`timescale 1ns/1ps
// Four-state check that no control output of crayfish_sb is unknown once reset has acted
module xcheck_tb;

  import crayfish_pkg::*;
  import phy_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [CHANNELS-1:0] mesh_in_valid = '0;
  logic [CHANNELS-1:0] mesh_in_ready;
  logic [CHANNELS*HEADER_BITS-1:0] mesh_in_header = '0;
  logic [CHANNELS*DATA_BITS-1:0] mesh_in_data = '0;
  logic [CHANNELS-1:0] mesh_out_valid;
  logic [CHANNELS-1:0] mesh_out_ready = '1;
  logic [CHANNELS*HEADER_BITS-1:0] mesh_out_header;
  logic [CHANNELS*DATA_BITS-1:0] mesh_out_data;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  crayfish_sb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mesh_in_valid   (mesh_in_valid),
    .mesh_in_ready   (mesh_in_ready),
    .mesh_in_header  (mesh_in_header),
    .mesh_in_data    (mesh_in_data),
    .mesh_out_valid  (mesh_out_valid),
    .mesh_out_ready  (mesh_out_ready),
    .mesh_out_header (mesh_out_header),
    .mesh_out_data   (mesh_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #0.4715 clk = ~clk;

  int unknowns = 0;
  int checked = 0;
  int beats_checked = 0;
  longint judge_from = 64'h7fff_ffff_ffff;
  longint pin_cycle;
  logic valid;

  // link looped back on itself, so the block restarts against its own beats
  always @(negedge clk) begin
    while (far_in_due.size() > 0) begin
      void'(far_in_due.pop_front());
      rx_due.push_back(cycle + 1);
      rx_beat_queue.push_back(far_in_beat.pop_front());
    end
    while (tx_pin_cycle.size() > 0) begin
      pin_cycle = tx_pin_cycle.pop_front();
      valid = tx_pin_valid.pop_front();
      void'(tx_pin_ready.pop_front());
      void'(tx_pin_beat.pop_front());
      if (pin_cycle >= judge_from)
        beats_checked++;
      if (pin_cycle >= judge_from && $isunknown(valid)) begin
        unknowns++;
        $display("XCHECK FAIL cycle %0d: tx_valid at the PHY is %b", pin_cycle, valid);
      end
    end
    if (cycle >= judge_from) begin
      checked++;
      if ($isunknown(mesh_in_ready) || $isunknown(mesh_out_valid) || $isunknown(scan_out)) begin
        unknowns++;
        $display("XCHECK FAIL cycle %0d: mesh_in_ready %b mesh_out_valid %b scan_out %b", cycle, mesh_in_ready, mesh_out_valid, scan_out);
      end
    end
    if (unknowns > 20)
      $finish;
  end

  initial begin
    link_latency = 1;
    ready_mode = 1;
    repeat (2) @(posedge clk);
    // edge A samples rst_n low; outputs are defined from cycle A+3
    #0.1;
    judge_from = cycle + 4;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // stores on every channel once the block takes them
    repeat (RUN_CYCLES) begin
      @(negedge clk);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        mesh_in_valid[channel] = 1'b1;
        mesh_in_header[HEADER_BITS*channel +: HEADER_BITS] = {$urandom, $urandom, $urandom, $urandom};
        mesh_in_data[DATA_BITS*channel +: 32] = $urandom;
      end
    end

    if (checked == 0 || beats_checked == 0)
      $display("XCHECK FAIL: nothing was checked");
    else if (unknowns == 0)
      $display("XCHECK PASS: %0d cycles with every control output known", checked);
    else
      $display("XCHECK FAIL: %0d unknown control outputs", unknowns);
    $finish;
  end

endmodule
