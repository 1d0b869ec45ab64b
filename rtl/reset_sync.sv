// Reset synchronizer. Two more stages after the synchronizer give the reset
// tree to the hub and the eight partitions a full cycle, and every load sees
// the release on the same cycle.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic released_rst_n
);

  logic synced_rst_n;
  logic stage_rst_n;

  sync_2ff u_sync (
    .clk (clk),
    .in  (rst_n),
    .out (synced_rst_n)
  );

  always_ff @(posedge clk) begin
    stage_rst_n <= synced_rst_n;
    released_rst_n <= stage_rst_n;
  end

endmodule
