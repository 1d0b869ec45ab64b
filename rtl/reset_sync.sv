// Reset synchronizer. Two more stages after the synchronizer give the reset
// tree a full cycle. The partitions take the first stage and register it at
// their own edge, so hub and partitions see the release on the same cycle.
// Each group of hub registers takes the second stage from a copy of its own.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] released_rst_n,
  output logic              partition_rst_n
);

  logic synced_rst_n;
  logic stage_rst_n;

  sync_2ff u_sync (
    .clk (clk),
    .in  (rst_n),
    .out (synced_rst_n)
  );

  always_ff @(posedge clk)
    stage_rst_n <= synced_rst_n;

  // each partition registers its reset once more at its edge
  assign partition_rst_n = stage_rst_n;

  // The one register that every hub group shared stays as the reference of
  // the copy checks. Only assertions read it and the flag below, and synthesis
  // removes both with them.
  logic original_rst_n;
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    original_rst_n <= stage_rst_n;
    if (!original_rst_n)
      reset_applied <= 1'b1;
  end

  // one copy a group of hub registers
  // The shared register drove every hub register through one chain of ten
  // buffers across the hub, the slowest path on the top's global routes
  // (record "Top routed on the frozen outline"). Every copy loads the same
  // stage in the same cycle, so the release cycle does not change.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    reset_copy u_copy (
      .clk (clk),
      .d   (stage_rst_n),
      .q   (released_rst_n[k])
    );

    // every copy holds what the shared register holds
    always_ff @(posedge clk) begin
      assert (!reset_applied || released_rst_n[k] == original_rst_n)
        else $error("reset_sync: reset copy %0d differs from the released reset", k);
    end
  end

endmodule
