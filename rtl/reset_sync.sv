// Reset synchronizer. Two more stages after the synchronizer give the reset
// tree a full cycle. The partitions take the first stage and register it at
// their own edge, so hub and partitions see the release on the same cycle.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic released_rst_n,
  output logic partition_rst_n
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

  // each partition registers its reset once more at its edge
  assign partition_rst_n = stage_rst_n;

endmodule
