`timescale 1ns/1ps
// Simulation model of the die-to-die PHY, coupled to the testbench through phy_pkg
module d2d_phy (
  input  logic         clk,
  input  logic [543:0] tx_beat,
  input  logic         tx_valid,
  output logic         tx_ready,
  output logic [543:0] rx_beat,
  output logic         rx_valid
);

  import phy_pkg::*;

  // framing drop, one cycle at a varying place in each window of 16
  int unsigned random_state = 0;
  int window_position = 0;
  int drop_position = 7;
  logic ready_next;

  initial begin
    tx_ready = 1'b0;
    rx_valid = 1'b0;
    rx_beat = '0;
  end

  always @(posedge clk) begin
    // TX pins of the cycle that ends at this edge
    tx_pin_cycle.push_back(cycle);
    tx_pin_valid.push_back(tx_valid);
    tx_pin_ready.push_back(tx_ready);
    tx_pin_beat.push_back(tx_beat);
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      far_in_due.push_back(cycle + link_latency);
      far_in_beat.push_back(tx_beat);
    end

    cycle = cycle + 1;

    // ready for the cycle that starts here
    if (random_state == 0)
      random_state = ready_seed;
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (window_position == 0)
      drop_position = 1 + int'(random_state % 14);
    ready_next = 1'b1;
    if (ready_mode == 1 && window_position == drop_position)
      ready_next = 1'b0;
    if (ready_mode == 2 && random_state[7])
      ready_next = 1'b0;
    while (ready_low_at.size() > 0 && ready_low_at[0] < cycle)
      void'(ready_low_at.pop_front());
    if (ready_low_at.size() > 0 && ready_low_at[0] == cycle)
      ready_next = 1'b0;
    if (ready_hold_low > 0) begin
      ready_next = 1'b0;
      ready_hold_low = ready_hold_low - 1;
    end
    window_position = (window_position + 1) % 16;
    tx_ready <= ready_next;

    // RX pins for the cycle that starts here
    if (rx_due.size() > 0 && rx_due[0] <= cycle) begin
      if (rx_due[0] < cycle)
        late_beats = late_beats + 1;
      rx_beat <= rx_beat_queue.pop_front();
      rx_valid <= 1'b1;
      void'(rx_due.pop_front());
    end else begin
      rx_valid <= 1'b0;
      if (idle_junk == 1)
        rx_beat <= '1;
    end
  end

endmodule
