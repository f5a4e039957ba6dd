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
  input  logic        bist_sel,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic [63:0] bist_wr_mask,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  fakeregfile_128x64 u_macro (
    .wclk      (wr_clk),
    .wen_in    (bist_sel ? bist_wr_en : wr_en),
    .waddr_in  (bist_sel ? bist_wr_addr : wr_addr),
    .wdata_in  (bist_sel ? bist_wr_data : wr_data),
    .wmask_in  (bist_sel ? bist_wr_mask : wr_mask),
    .rclk      (rd_clk),
    .ren_in    (bist_sel ? bist_rd_en : rd_en),
    .raddr_in  (bist_sel ? bist_rd_addr : rd_addr),
    .rdata_out (rd_data)
  );

endmodule
