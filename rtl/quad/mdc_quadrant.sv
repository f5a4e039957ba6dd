// Quadrant partition
module mdc_quadrant (
  input  logic          core_clk,
  input  logic          fab_clk,
  input  logic          core_rst_n,
  input  logic          fab_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  // Scan chains are stitched into the placed database
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]    scan_out,
  input  logic          bist_rst_n,
  input  logic          bist_mode,
  input  logic          bist_start,
  output logic          bist_done,
  output logic [7:0]    bist_fail,
  input  logic          ld_valid,
  input  logic [255:0]  ld_data,
  input  logic [11:0]   ld_buf_start,
  input  logic [4:0]    ld_src_start,
  input  logic [5:0]    ld_length,
  input  logic [2:0]    ld_row_log2,
  input  logic [2:0]    ld_stride_log2,
  input  logic          st_cmd_valid,
  input  logic          st_cmd_read,
  input  logic [6:0]    st_cmd_row,
  input  logic          st_cmd_emit,
  input  logic [5:0]    st_cmd_src_start,
  input  logic [4:0]    st_cmd_dst_start,
  input  logic [5:0]    st_cmd_length,
  input  logic [2:0]    st_cmd_row_log2,
  input  logic [2:0]    st_cmd_stride_log2,
  output logic          st_out_valid,
  output logic [255:0]  st_out_data,
  output logic [31:0]   st_out_mask,
  output logic          fab_rd_ready,
  input  logic          fab_rd_en,
  input  logic [8:0]    fab_rd_addr,
  output logic          fab_rd_valid,
  output logic [63:0]   fab_rd_data,
  output logic          fab_wr_ready,
  input  logic          fab_wr_en,
  input  logic [8:0]    fab_wr_addr,
  input  logic [63:0]   fab_wr_data,
  input  logic [7:0]    fab_wr_mask
);

  logic        core_rst_sync_n;
  logic        fab_rst_sync_n;
  logic        fab_rst_synced_n;
  logic        bist_rst_sync_n;
  logic        bist_core;
  logic        bist_fab;
  logic        bist_drain;
  logic        bist_drained;
  logic        drained_core;
  logic        sram_bist;
  logic        sram_bist_fab;
  logic        port_stop;
  logic        load_rd_clk;
  logic        store_wr_clk;

  logic [3:0]  load_wr_en;
  logic [6:0]  load_wr_row [4];
  logic [63:0] load_wr_data [4];
  logic [63:0] load_wr_mask [4];
  logic [3:0]  load_rd_en;
  logic [6:0]  load_rd_row;
  logic [63:0] load_rd_data [4];
  logic [63:0] load_bist_data [4];

  logic [3:0]  store_wr_en;
  logic [6:0]  store_wr_row;
  logic [63:0] store_wr_data;
  logic [63:0] store_wr_mask;
  logic        store_rd_en;
  logic [6:0]  store_rd_row;
  logic [63:0] store_rd_data [4];

  logic        engine_wr_en;
  logic        engine_rd_en;
  logic        bist_wr_en;
  logic [6:0]  bist_wr_addr;
  logic [63:0] bist_wr_data;
  logic [63:0] bist_wr_mask;
  logic        bist_rd_en;
  logic [6:0]  bist_rd_addr;

  assign scan_out = '0;

  // Synchronize resets
  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n),
    .synced_n  ()
  );

  reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_sync_n),
    .synced_n  (fab_rst_synced_n)
  );

  reset_sync u_bist_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (bist_rst_n),
    .test_mode (test_mode),
    .rst_out_n (bist_rst_sync_n),
    .synced_n  ()
  );

  // Synchronize the MBIST flag
  sync_cell u_bist_core_sync (
    .clk      (core_clk),
    .data_in  (bist_mode),
    .data_out (bist_core)
  );

  sync_cell u_bist_fab_sync (
    .clk      (fab_clk),
    .data_in  (bist_mode),
    .data_out (bist_fab)
  );

  // Stop the fabric ports on the flag, and let the transfers that they took
  // reach the SRAMs before those move to the BIST side. The last accepted
  // transfer clocks its SRAM at the edge after bist_drain rises.
  always_ff @(posedge fab_clk) begin
    bist_drain <= bist_fab;
    bist_drained <= bist_fab && bist_drain;
  end

  sync_cell u_bist_drained_sync (
    .clk      (core_clk),
    .data_in  (bist_drained),
    .data_out (drained_core)
  );

  // Move the fabric-side SRAM clocks and selects to the BIST side once the
  // fabric side has drained, and back as soon as the flag falls, which is
  // before the partition's core logic leaves its reset
  always_ff @(posedge core_clk) begin
    sram_bist <= bist_core && drained_core;
  end

  // Keep the fabric ports stopped until the SRAMs are back
  sync_cell u_sram_bist_sync (
    .clk      (fab_clk),
    .data_in  (sram_bist),
    .data_out (sram_bist_fab)
  );

  assign port_stop = bist_fab || sram_bist_fab;

  // Switch the fabric-side SRAM clocks to core_clk in MBIST mode
  clock_mux u_load_rd_clk_mux (
    .clk0    (fab_clk),
    .clk1    (core_clk),
    .select  (sram_bist),
    .clk_out (load_rd_clk)
  );

  clock_mux u_store_wr_clk_mux (
    .clk0    (fab_clk),
    .clk1    (core_clk),
    .select  (sram_bist),
    .clk_out (store_wr_clk)
  );

  // Fill the load buffer
  load_xbar u_load_xbar (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .ld_buf_start   (ld_buf_start),
    .ld_src_start   (ld_src_start),
    .ld_length      (ld_length),
    .ld_row_log2    (ld_row_log2),
    .ld_stride_log2 (ld_stride_log2),
    .sram_wr_en     (load_wr_en),
    .sram_wr_row    (load_wr_row),
    .sram_wr_data   (load_wr_data),
    .sram_wr_mask   (load_wr_mask)
  );

  // Drain the store buffer
  store_xbar u_store_xbar (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .st_cmd_valid       (st_cmd_valid),
    .st_cmd_read        (st_cmd_read),
    .st_cmd_row         (st_cmd_row),
    .st_cmd_emit        (st_cmd_emit),
    .st_cmd_src_start   (st_cmd_src_start),
    .st_cmd_dst_start   (st_cmd_dst_start),
    .st_cmd_length      (st_cmd_length),
    .st_cmd_row_log2    (st_cmd_row_log2),
    .st_cmd_stride_log2 (st_cmd_stride_log2),
    .sram_rd_en         (store_rd_en),
    .sram_rd_row        (store_rd_row),
    .sram_rd_data       (store_rd_data),
    .st_out_valid       (st_out_valid),
    .st_out_data        (st_out_data),
    .st_out_mask        (st_out_mask)
  );

  // Serve the fabric ports
  fab_rd_port u_fab_rd_port (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .rst_synced_n (fab_rst_synced_n),
    .test_mode    (test_mode),
    .stop         (port_stop),
    .bist_sel     (sram_bist_fab),
    .fab_rd_ready (fab_rd_ready),
    .fab_rd_en    (fab_rd_en),
    .fab_rd_addr  (fab_rd_addr),
    .fab_rd_valid (fab_rd_valid),
    .fab_rd_data  (fab_rd_data),
    .sram_rd_en   (load_rd_en),
    .sram_rd_row  (load_rd_row),
    .sram_rd_data (load_rd_data)
  );

  fab_wr_port u_fab_wr_port (
    .clk          (fab_clk),
    .rst_n        (fab_rst_sync_n),
    .rst_synced_n (fab_rst_synced_n),
    .test_mode    (test_mode),
    .stop         (port_stop),
    .fab_wr_ready (fab_wr_ready),
    .fab_wr_en    (fab_wr_en),
    .fab_wr_addr  (fab_wr_addr),
    .fab_wr_data  (fab_wr_data),
    .fab_wr_mask  (fab_wr_mask),
    .sram_wr_en   (store_wr_en),
    .sram_wr_row  (store_wr_row),
    .sram_wr_data (store_wr_data),
    .sram_wr_mask (store_wr_mask)
  );

  // Buffer SRAMs
  for (genvar j = 0; j < 4; j++) begin : g_sram
    sram_2p_128x64 u_load (
      .wr_clk       (core_clk),
      .wr_en        (load_wr_en[j]),
      .wr_addr      (load_wr_row[j]),
      .wr_data      (load_wr_data[j]),
      .wr_mask      (load_wr_mask[j]),
      .rd_clk       (load_rd_clk),
      .rd_en        (load_rd_en[j]),
      .rd_addr      (load_rd_row),
      .rd_data      (load_rd_data[j]),
      .scan_en      (scan_en),
      .bist_sel     (sram_bist),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_wr_mask (bist_wr_mask),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr)
    );

    sram_2p_128x64 u_store (
      .wr_clk       (store_wr_clk),
      .wr_en        (store_wr_en[j]),
      .wr_addr      (store_wr_row),
      .wr_data      (store_wr_data),
      .wr_mask      (store_wr_mask),
      .rd_clk       (core_clk),
      .rd_en        (store_rd_en),
      .rd_addr      (store_rd_row),
      .rd_data      (store_rd_data[j]),
      .scan_en      (scan_en),
      .bist_sel     (sram_bist),
      .bist_wr_en   (bist_wr_en),
      .bist_wr_addr (bist_wr_addr),
      .bist_wr_data (bist_wr_data),
      .bist_wr_mask (bist_wr_mask),
      .bist_rd_en   (bist_rd_en),
      .bist_rd_addr (bist_rd_addr)
    );
  end

  // Hold the load SRAM data away from the comparators while the load SRAMs
  // are read on fab_clk. Timing constraints rely on this gate.
  always_comb begin : mbist_compare_gate
    for (int j = 0; j < 4; j++) begin
      load_bist_data[j] = sram_bist ? load_rd_data[j] : 64'h0;
    end
  end

  // Close the engine's SRAM enables as the flag falls, so that the clock
  // muxes switch back with every SRAM port behind them idle also when the
  // test is left before it ends
  assign bist_wr_en = engine_wr_en && bist_core;
  assign bist_rd_en = engine_rd_en && bist_core;

  // Test the SRAMs
  quad_bist u_quad_bist (
    .clk           (core_clk),
    .rst_n         (bist_rst_sync_n),
    .bist_sel      (sram_bist),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_wr_en    (engine_wr_en),
    .bist_wr_addr  (bist_wr_addr),
    .bist_wr_data  (bist_wr_data),
    .bist_wr_mask  (bist_wr_mask),
    .bist_rd_en    (engine_rd_en),
    .bist_rd_addr  (bist_rd_addr),
    .load_rd_data  (load_bist_data),
    .store_rd_data (store_rd_data)
  );

endmodule
