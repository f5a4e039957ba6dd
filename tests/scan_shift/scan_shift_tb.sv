// Scan shift of the stitched netlists

// Shift a random pattern at 10 ns and print what goes in and comes out
module scan_shifter #(
  parameter int WIDTH = 64
) (
  output logic             shift_clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import scan_settings::*;

  initial begin
    shift_clk = 1'b0;
    scan_in = '0;
    $display("SCAN STEP shifting %0d cycles on %0d chains", CYCLES, WIDTH);

    // Drive after the falling edge, sample just before the rising edge, one
    // rising edge every 10 ns
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1.0;
      for (int k = 0; k < WIDTH; k++)
        scan_in[k] = 1'($urandom);
      $display("SCAN IN %0d %h", cycle, scan_in);
      #3.0;
      if (cycle > 0)
        $display("SCAN OUT %0d %b", cycle - 1, scan_out);
      #1.0;
      shift_clk = 1'b1;
      #5.0;
      shift_clk = 1'b0;
      if (cycle % 100 == 99)
        $display("SCAN STEP %0d cycles shifted", cycle + 1);
    end
    #4.0;
    $display("SCAN OUT %0d %b", CYCLES - 1, scan_out);
    $display("SCAN DONE");
    $finish;
  end

endmodule

module scan_shift_quad_tb;

  timeunit 1ns;
  timeprecision 1ps;

  wire         shift_clk;
  wire [8:0]   scan_in;
  wire [8:0]   scan_out;
  wire [255:0] st_out_data;
  wire [31:0]  st_out_mask;
  wire [63:0]  fab_rd_data;
  wire [7:0]   bist_fail;
  wire         bist_done;
  wire         st_out_valid;
  wire         fab_rd_ready;
  wire         fab_rd_valid;
  wire         fab_wr_ready;

  scan_shifter #(.WIDTH(9)) shifter (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift mode: test_mode and scan_en high, resets inactive, every clock the shift clock
  mdc_quadrant dut (
    .core_clk           (shift_clk),
    .fab_clk            (shift_clk),
    .core_rst_n         (1'b1),
    .fab_rst_n          (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .bist_rst_n         (1'b1),
    .bist_mode          (1'b0),
    .bist_start         (1'b0),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .ld_valid           (1'b0),
    .ld_data            (256'h0),
    .ld_buf_start       (12'h0),
    .ld_src_start       (5'h0),
    .ld_length          (6'h0),
    .ld_row_log2        (3'h0),
    .ld_stride_log2     (3'h0),
    .st_cmd_valid       (1'b0),
    .st_cmd_read        (1'b0),
    .st_cmd_row         (7'h0),
    .st_cmd_emit        (1'b0),
    .st_cmd_src_start   (6'h0),
    .st_cmd_dst_start   (5'h0),
    .st_cmd_length      (6'h0),
    .st_cmd_row_log2    (3'h0),
    .st_cmd_stride_log2 (3'h0),
    .st_out_valid       (st_out_valid),
    .st_out_data        (st_out_data),
    .st_out_mask        (st_out_mask),
    .fab_rd_ready       (fab_rd_ready),
    .fab_rd_en          (1'b0),
    .fab_rd_addr        (9'h0),
    .fab_rd_valid       (fab_rd_valid),
    .fab_rd_data        (fab_rd_data),
    .fab_wr_ready       (fab_wr_ready),
    .fab_wr_en          (1'b0),
    .fab_wr_addr        (9'h0),
    .fab_wr_data        (64'h0),
    .fab_wr_mask        (8'h0)
  );

endmodule

module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

`include "../common/port_shell.svh"

  wire        shift_clk;
  wire [63:0] shift_in;

  scan_shifter #(.WIDTH(64)) shifter (
    .shift_clk (shift_clk),
    .scan_in   (shift_in),
    .scan_out  (scan_out)
  );

  // Shift mode: test_mode and scan_en high, resets inactive but the TAP's,
  // every clock but TCK the shift clock
  always_comb begin
    core_clk = shift_clk;
    fab_clk = shift_clk;
    scan_in = shift_in;
  end

  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    fab_rst_n = 1'b1;
  end

endmodule
