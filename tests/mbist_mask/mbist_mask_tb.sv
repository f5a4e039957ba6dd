// Partition MBIST against a macro model
`timescale 1ns / 1ps
module mbist_mask_tb;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic [7:0] bist_fail;
  logic [7:0] expected_fail;
  int cycles;

  always #0.4685 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  mdc_quadrant dut (
    .core_clk           (core_clk),
    .fab_clk            (fab_clk),
    .core_rst_n         (rst_n & ~bist_mode),
    .fab_rst_n          (rst_n & ~bist_mode),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (),
    .bist_rst_n         (rst_n),
    .bist_mode          (bist_mode),
    .bist_start         (bist_start),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .ld_valid           (1'b0),
    .ld_data            ('0),
    .ld_buf_start       ('0),
    .ld_src_start       ('0),
    .ld_length          ('0),
    .ld_row_log2        ('0),
    .ld_stride_log2     ('0),
    .st_cmd_valid       (1'b0),
    .st_cmd_read        (1'b0),
    .st_cmd_row         ('0),
    .st_cmd_emit        (1'b0),
    .st_cmd_src_start   ('0),
    .st_cmd_dst_start   ('0),
    .st_cmd_length      ('0),
    .st_cmd_row_log2    ('0),
    .st_cmd_stride_log2 ('0),
    .st_out_valid       (),
    .st_out_data        (),
    .st_out_mask        (),
    .fab_rd_ready       (),
    .fab_rd_en          (1'b0),
    .fab_rd_addr        ('0),
    .fab_rd_valid       (),
    .fab_rd_data        (),
    .fab_wr_ready       (),
    .fab_wr_en          (1'b0),
    .fab_wr_addr        ('0),
    .fab_wr_data        ('0),
    .fab_wr_mask        ('0)
  );

  initial begin
    if (!$value$plusargs("expected_fail=%h", expected_fail)) begin
      $fatal(1, "mbist_mask: +expected_fail=HEX is required");
    end

    // Reset, then enter MBIST mode and start
    repeat (8) @(posedge core_clk);
    rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    bist_mode = 1'b1;
    repeat (8) @(posedge core_clk);
    bist_start <= 1'b1;
    @(posedge core_clk);
    bist_start <= 1'b0;
    $display("mbist_mask: test started, expecting fail bits %02h", expected_fail);

    // Wait for the end of the test
    cycles = 0;
    while (bist_done !== 1'b1 && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (bist_done !== 1'b1) begin
      $display("mbist_mask: FAIL, no done after %0d core cycles", cycles);
      $fatal(1, "mbist_mask: time-out");
    end
    $display("mbist_mask: done after %0d core cycles, fail bits %02h", cycles, bist_fail);
    if (bist_fail !== expected_fail) begin
      $display("mbist_mask: FAIL, fail bits %02h, expected %02h", bist_fail, expected_fail);
      $fatal(1, "mbist_mask: wrong fail bits");
    end
    $display("mbist_mask: PASS");
    $finish;
  end

endmodule
