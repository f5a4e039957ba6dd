// Network port
module noc_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_rst_n,

  output logic         noc_rd_valid,
  output logic [34:0]  noc_rd_addr,
  output logic [6:0]   noc_rd_tag,
  input  logic         noc_rd_credit,
  output logic         noc_wr_valid,
  output logic [34:0]  noc_wr_addr,
  output logic [31:0]  noc_wr_mask,
  output logic [255:0] noc_wr_data,
  input  logic         noc_wr_credit,
  input  logic         noc_rsp_valid,
  input  logic [6:0]   noc_rsp_tag,
  input  logic [255:0] noc_rsp_data,
  output logic         noc_rsp_credit,

  output logic         rd_credit_ok,
  output logic         wr_credit_ok,
  output logic [127:0] tags_in_flight,
  input  logic         rd_send,
  input  logic [34:0]  rd_send_addr,
  input  logic [6:0]   rd_send_tag,
  input  logic         wr_send,
  input  logic [34:0]  wr_send_addr,
  input  logic [31:0]  wr_send_mask,
  input  logic [255:0] wr_send_data,

  output logic         rsp_valid,
  output logic [6:0]   rsp_tag,
  output logic [255:0] rsp_data,

  output logic         link_error,
  input  logic         link_clear,
  output logic [7:0]   reads_in_flight
);

  logic         rd_credit_in;
  logic         wr_credit_in;
  logic [5:0]   rd_credits;
  logic [5:0]   wr_credits;
  logic         rd_sent;
  logic         wr_sent;
  logic         rsp_captured;
  logic [6:0]   rsp_tag_q;
  logic [255:0] rsp_data_q;
  logic [127:0] stale;
  logic         tag_live;
  logic         tag_stale;
  logic         tag_clear;
  logic [127:0] clear_vector;
  logic [127:0] set_vector;

  // Capture credit pulses
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      rd_credit_in <= 1'b0;
      wr_credit_in <= 1'b0;
    end else begin
      rd_credit_in <= noc_rd_credit;
      wr_credit_in <= noc_wr_credit;
    end
  end

  assign rd_sent = rd_send && rst_n;
  assign wr_sent = wr_send && rst_n;

  // Count request credits
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      rd_credits <= '0;
      wr_credits <= '0;
    end else begin
      rd_credits <= rd_credits + 6'(rd_credit_in) - 6'(rd_sent);
      wr_credits <= wr_credits + 6'(wr_credit_in) - 6'(wr_sent);
    end
  end

  assign rd_credit_ok = |rd_credits;
  assign wr_credit_ok = |wr_credits;

  // Drive the request half registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_rd_valid <= 1'b0;
      noc_wr_valid <= 1'b0;
    end else begin
      noc_rd_valid <= rd_send;
      noc_wr_valid <= wr_send;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_send) begin
      noc_rd_addr <= rd_send_addr;
      noc_rd_tag  <= rd_send_tag;
    end
    if (wr_send) begin
      noc_wr_addr <= wr_send_addr;
      noc_wr_mask <= wr_send_mask;
      noc_wr_data <= wr_send_data;
    end
  end

  // Capture response beats
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      rsp_captured <= 1'b0;
    end else begin
      rsp_captured <= noc_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q  <= noc_rsp_tag;
    rsp_data_q <= noc_rsp_data;
  end

  // Return one response credit for every captured beat, dropped or not
  assign noc_rsp_credit = rsp_captured;

  // Look up the captured tag
  assign tag_live  = tags_in_flight[rsp_tag_q];
  assign tag_stale = stale[rsp_tag_q];
  assign tag_clear = rsp_captured && tag_live;

  assign rsp_valid = rsp_captured && tag_live && !tag_stale && rst_n;
  assign rsp_tag   = rsp_tag_q;
  assign rsp_data  = rsp_data_q;

  // Update the tags in flight
  always_comb begin
    clear_vector = '0;
    set_vector   = '0;
    clear_vector[rsp_tag_q] = tag_clear;
    set_vector[rd_send_tag] = rd_sent;
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      tags_in_flight  <= '0;
      reads_in_flight <= '0;
    end else begin
      tags_in_flight  <= (tags_in_flight | set_vector) & ~clear_vector;
      reads_in_flight <= reads_in_flight + 8'(rd_sent) - 8'(tag_clear);
    end
  end

  // Mark reads that were in flight during a core reset, so that their
  // responses are dropped when they return
  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      stale <= '0;
    end else if (!rst_n) begin
      stale <= (stale | tags_in_flight) & ~clear_vector;
    end else begin
      stale <= stale & ~clear_vector;
    end
  end

  // Flag responses for tags not in flight. A LINK_STATUS write clears the
  // flag, and a response that sets it in the same cycle wins, so that no
  // error is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_error <= 1'b0;
    end else if (rsp_captured && !tag_live) begin
      link_error <= 1'b1;
    end else if (link_clear) begin
      link_error <= 1'b0;
    end
  end

endmodule
