// Reset synchronizer with equal release stages for the hub and each partition.
module reset_sync
  import crayfish_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                hub_rst_n,
  output logic [CHANNELS-1:0] channel_rst_n
);

  logic synced_rst_n;

  sync_2ff u_sync (
    .clk (clk),
    .in  (rst_n),
    .out (synced_rst_n)
  );

  // Each destination has its own two stages, so the flow can place them
  // near their loads while every reset still releases on the same cycle.
  logic                hub_stage;
  logic [CHANNELS-1:0] channel_stage;

  always_ff @(posedge clk) begin
    hub_stage <= synced_rst_n;
    hub_rst_n <= hub_stage;
  end

  always_ff @(posedge clk) begin
    channel_stage <= {CHANNELS{synced_rst_n}};
    channel_rst_n <= channel_stage;
  end

endmodule
