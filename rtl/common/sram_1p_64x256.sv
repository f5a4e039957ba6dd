// Single-port 64x256 SRAM with BIST access
module sram_1p_64x256 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   addr,
  input  logic [255:0] wr_data,
  output logic [255:0] rd_data,
  input  logic         scan_en,
  input  logic         bist_sel,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wr_data
);

  logic access;
  logic gated_clk;

  // Select the BIST port
  assign access = bist_sel ? bist_enable : enable;

  // Clock the macro only in a cycle that accesses it. The macro's view
  // charges clock energy on every edge, whatever the enable.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (gated_clk),
    .ce_in   (access),
    .we_in   (bist_sel ? bist_write : write),
    .addr_in (bist_sel ? bist_addr : addr),
    .wd_in   (bist_sel ? bist_wr_data : wr_data),
    .rd_out  (rd_data)
  );

endmodule
