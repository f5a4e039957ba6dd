// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic synced_n;

  // Synchronize assertion and release alike, so that flops that stay live
  // never see a reset arrive in the middle of a cycle.
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_in_n),
    .data_out (synced_n)
  );

  assign rst_out_n = test_mode ? rst_in_n : synced_n;

endmodule
