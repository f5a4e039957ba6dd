// Request beat arbiter
module req_arb
  import mdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [34:0]  rd_req_addr,
  input  entry_t       rd_req_entry,

  input  logic         tag_valid,
  input  logic [6:0]   tag,
  output logic         alloc_valid,
  output logic [6:0]   alloc_tag,
  output entry_t       alloc_entry,

  input  logic         wr_beat_valid,
  output logic         wr_beat_ready,
  input  logic [34:0]  wr_beat_addr,
  input  logic [31:0]  wr_beat_mask,
  input  logic [255:0] wr_beat_data,
  input  logic [3:0]   wr_beat_thread,
  input  logic         wr_beat_slot,
  input  logic         wr_beat_last,

  input  logic         rd_credit_ok,
  input  logic         wr_credit_ok,
  output logic         rd_send,
  output logic [34:0]  rd_send_addr,
  output logic [6:0]   rd_send_tag,
  output logic         wr_send,
  output logic [34:0]  wr_send_addr,
  output logic [31:0]  wr_send_mask,
  output logic [255:0] wr_send_data,

  output logic         st_done_valid,
  output logic [3:0]   st_done_thread,
  output logic         st_done_slot
);

  // Read half: a credit and a free tag
  assign rd_req_ready = rd_credit_ok && tag_valid;
  assign rd_send      = rd_req_valid && rd_req_ready;
  assign rd_send_addr = rd_req_addr;
  assign rd_send_tag  = tag;

  assign alloc_valid = rd_send;
  assign alloc_tag   = tag;
  assign alloc_entry = rd_req_entry;

  // Write half: a credit
  assign wr_beat_ready = wr_credit_ok;
  assign wr_send       = wr_beat_valid && wr_beat_ready;
  assign wr_send_addr  = wr_beat_addr;
  assign wr_send_mask  = wr_beat_mask;
  assign wr_send_data  = wr_beat_data;

  // Report a store done as its last beat enters the port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_done_valid <= 1'b0;
    end else begin
      st_done_valid <= wr_send && wr_beat_last;
    end
  end

  always_ff @(posedge clk) begin
    st_done_thread <= wr_beat_thread;
    st_done_slot   <= wr_beat_slot;
  end

endmodule
