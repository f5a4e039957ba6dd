// Register port, core side
module reg_port_core
  import mdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_addr,
  input  desc_t       request_desc,
  output logic        acknowledge,
  output logic [31:0] response_data,

  output logic        push_valid,
  input  logic        push_ready,
  output desc_t       push_desc,
  output logic [3:0]  status_thread,
  input  logic [12:0] status_value,
  input  logic        link_error,
  input  logic [7:0]  reads_in_flight,
  output logic        link_clear
);

  localparam logic [5:0] ADDR_LINK_STATUS = 6'h06;

  logic        request_sync;
  logic        serve;
  logic        link_write;
  logic [31:0] read_data;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Use the request data in place, held by the fabric side
  assign serve = rst_n && request_sync && !acknowledge;

  // A core write goes to DESC3 or to LINK_STATUS. A LINK_STATUS write with
  // bit 0 of its data at 1 clears the link error in the cycle that it is
  // served, which ends at the edge that raises the acknowledge. The data's
  // bit 0 comes in the descriptor's stride field, which the fabric side
  // fills from the write data of every core access.
  assign link_write = request_write && request_addr == ADDR_LINK_STATUS;
  assign link_clear = serve && link_write && request_desc.mem_stride[0];
  assign push_valid = serve && request_write && !link_write;
  assign push_desc = request_desc;
  assign status_thread = request_addr[3:0];

  always_comb begin
    if (request_addr == ADDR_LINK_STATUS) begin
      read_data = {16'd0, reads_in_flight, 7'd0, link_error};
    end else begin
      read_data = {19'd0, status_value};
    end
  end

  always_ff @(posedge clk) begin
    if (serve && !request_write) begin
      response_data <= read_data;
    end
  end

  // Acknowledge once served, and drop it only when the request falls. A core
  // reset leaves the acknowledge as it is, because a request served before
  // the reset and still high must neither be served again nor be left
  // without an answer.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (serve && (!request_write || link_write || push_ready)) begin
      acknowledge <= 1'b1;
    end
  end

endmodule
