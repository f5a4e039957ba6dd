// Single-port 256x128 SRAM with BIST access
module sram_1p_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] wr_data,
  output logic [127:0] rd_data,
  input  logic         bist_sel,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic [127:0] bist_wr_data
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (bist_sel ? bist_enable : enable),
    .we_in   (bist_sel ? bist_write : write),
    .addr_in (bist_sel ? bist_addr : addr),
    .wd_in   (bist_sel ? bist_wr_data : wr_data),
    .rd_out  (rd_data)
  );

endmodule
