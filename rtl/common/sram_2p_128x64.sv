// Two-port 128x64 SRAM with BIST access
module sram_2p_128x64 (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        scan_en,
  input  logic        bist_sel,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic [63:0] bist_wr_mask,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  logic wr_bist_term;
  logic wr_func_term;
  logic rd_bist_term;
  logic rd_func_term;
  logic wr_enable;
  logic rd_enable;
  logic wr_gated_clk;
  logic rd_gated_clk;

  // Select the BIST port. Each term stays a cell of its own, so that the held
  // MBIST flag cuts the other clock's enable path at the gate in timing.
  assign wr_bist_term = bist_sel & bist_wr_en;
  assign wr_func_term = !bist_sel & wr_en;
  assign rd_bist_term = bist_sel & bist_rd_en;
  assign rd_func_term = !bist_sel & rd_en;
  assign wr_enable = wr_bist_term | wr_func_term;
  assign rd_enable = rd_bist_term | rd_func_term;

  // Clock each port only in a cycle that accesses it. The macro's view
  // charges clock energy on every edge, whatever the enable.
  clock_gate u_wr_gate (
    .clk         (wr_clk),
    .enable      (wr_enable),
    .test_enable (scan_en),
    .gated_clk   (wr_gated_clk)
  );

  clock_gate u_rd_gate (
    .clk         (rd_clk),
    .enable      (rd_enable),
    .test_enable (scan_en),
    .gated_clk   (rd_gated_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wr_gated_clk),
    .wen_in    (wr_enable),
    .waddr_in  (bist_sel ? bist_wr_addr : wr_addr),
    .wdata_in  (bist_sel ? bist_wr_data : wr_data),
    .wmask_in  (bist_sel ? bist_wr_mask : wr_mask),
    .rclk      (rd_gated_clk),
    .ren_in    (rd_enable),
    .raddr_in  (bist_sel ? bist_rd_addr : rd_addr),
    .rdata_out (rd_data)
  );

endmodule
