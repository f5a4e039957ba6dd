// Port signals of blackcap_mdc, named as its ports for an implicit connection

  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         jtag_tck = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [63:0]  scan_in = '0;
  wire  [63:0]  scan_out;

  wire          noc_rd_valid;
  wire  [34:0]  noc_rd_addr;
  wire  [6:0]   noc_rd_tag;
  logic         noc_rd_credit = 1'b0;
  wire          noc_wr_valid;
  wire  [34:0]  noc_wr_addr;
  wire  [31:0]  noc_wr_mask;
  wire  [255:0] noc_wr_data;
  logic         noc_wr_credit = 1'b0;
  logic         noc_rsp_valid = 1'b0;
  logic [6:0]   noc_rsp_tag = '0;
  logic [255:0] noc_rsp_data = '0;
  wire          noc_rsp_credit;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [5:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  wire          fab_q0_rd_ready, fab_q1_rd_ready, fab_q2_rd_ready, fab_q3_rd_ready;
  logic         fab_q0_rd_en = 1'b0, fab_q1_rd_en = 1'b0, fab_q2_rd_en = 1'b0, fab_q3_rd_en = 1'b0;
  logic [8:0]   fab_q0_rd_addr = '0, fab_q1_rd_addr = '0, fab_q2_rd_addr = '0, fab_q3_rd_addr = '0;
  wire          fab_q0_rd_valid, fab_q1_rd_valid, fab_q2_rd_valid, fab_q3_rd_valid;
  wire  [63:0]  fab_q0_rd_data, fab_q1_rd_data, fab_q2_rd_data, fab_q3_rd_data;
  wire          fab_q0_wr_ready, fab_q1_wr_ready, fab_q2_wr_ready, fab_q3_wr_ready;
  logic         fab_q0_wr_en = 1'b0, fab_q1_wr_en = 1'b0, fab_q2_wr_en = 1'b0, fab_q3_wr_en = 1'b0;
  logic [8:0]   fab_q0_wr_addr = '0, fab_q1_wr_addr = '0, fab_q2_wr_addr = '0, fab_q3_wr_addr = '0;
  logic [63:0]  fab_q0_wr_data = '0, fab_q1_wr_data = '0, fab_q2_wr_data = '0, fab_q3_wr_data = '0;
  logic [7:0]   fab_q0_wr_mask = '0, fab_q1_wr_mask = '0, fab_q2_wr_mask = '0, fab_q3_wr_mask = '0;

  logic         jtag_tms = 1'b1;
  logic         jtag_tdi = 1'b0;
  wire          jtag_tdo;

  blackcap_mdc dut (.*);
