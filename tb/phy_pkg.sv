// Beats passed between the PHY model and the far-die side of the testbench
package phy_pkg;

  // cycle number, advanced by the PHY model at every rising edge
  longint cycle = 0;

  // one-way latency of the link in cycles
  int link_latency = 6;

  // tx_ready pattern: 0 always high, 1 low once in each 16 cycles, 2 low about half the time
  int ready_mode = 1;
  int unsigned ready_seed = 32'h2545_f491;
  int ready_hold_low = 0;

  // further cycles with tx_ready low, in rising order
  longint ready_low_at [$];

  // TX pins, one entry per cycle
  longint tx_pin_cycle [$];
  logic tx_pin_valid [$];
  logic tx_pin_ready [$];
  logic [543:0] tx_pin_beat [$];

  // beats taken on TX, on their way to the far die
  longint far_in_due [$];
  logic [543:0] far_in_beat [$];

  // far-die beats on their way to the RX pins, each shown in the cycle it is due
  longint rx_due [$];
  logic [543:0] rx_beat_queue [$];

  // rx_beat in cycles without a beat: 0 holds the last beat, 1 drives all ones
  int idle_junk = 0;

  // set by the model when a far-die beat missed its cycle
  int late_beats = 0;

endpackage
