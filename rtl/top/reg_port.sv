// Register port
module reg_port
  import mdc_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_ready,
  input  logic        mbist_active,
  input  logic [REVISION_BITS-1:0] revision,

  output logic        push_valid,
  input  logic        push_ready,
  output desc_t       push_desc,
  output logic [3:0]  status_thread,
  input  logic [12:0] status_value,
  input  logic        link_error,
  input  logic [7:0]  reads_in_flight,
  output logic        link_clear
);

  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  desc_t       request_desc;
  logic        acknowledge;
  logic [31:0] response_data;

  reg_port_fab u_fab (
    .clk           (fab_clk),
    .rst_n         (fab_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_ready    (core_ready),
    .mbist_active  (mbist_active),
    .revision      (revision),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_desc  (request_desc),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  reg_port_core u_core (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_desc    (request_desc),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_desc       (push_desc),
    .status_thread   (status_thread),
    .status_value    (status_value),
    .link_error      (link_error),
    .reads_in_flight (reads_in_flight),
    .link_clear      (link_clear)
  );

endmodule
