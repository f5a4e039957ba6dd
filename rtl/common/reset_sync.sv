// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic synced_n
);

  logic test_mode_n;

  // Synchronize assertion and release alike, so that flops that stay live
  // never see a reset arrive in the middle of a cycle.
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (rst_in_n),
    .data_out (synced_n)
  );

  // Bypass the synchronizer in test mode
  // Kit cells keep the bypass a plain AND-OR, so that case analysis on
  // test_mode removes the path from the reset port in functional modes.
  INVx1_ASAP7_75t_R u_test_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (synced_n),
    .Y  (rst_out_n)
  );

endmodule
