// Register port, fabric side
module reg_port_fab
  import mdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_ready,
  input  logic        mbist_active,
  input  logic [REVISION_BITS-1:0] revision,

  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_addr,
  output desc_t       request_desc,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [5:0] ADDR_DESC0 = 6'h00;
  localparam logic [5:0] ADDR_DESC1 = 6'h01;
  localparam logic [5:0] ADDR_DESC2 = 6'h02;
  localparam logic [5:0] ADDR_DESC3 = 6'h03;
  localparam logic [5:0] ADDR_STATUS = 6'h04;
  localparam logic [5:0] ADDR_ID = 6'h05;
  localparam logic [5:0] ADDR_LINK_STATUS = 6'h06;

  typedef enum logic [2:0] {IDLE, DECODE, LOCAL, CORE_WAIT, CORE_REQUEST, ACKED} state_t;

  state_t      state;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        core_access;
  logic        acknowledge_sync;
  logic [31:0] desc_word [4];
  logic [31:0] local_data;

  sync_cell u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Sort the access
  assign core_access = access_write ? access_addr == ADDR_DESC3 || access_addr == ADDR_LINK_STATUS
                                    : access_addr == ADDR_LINK_STATUS || access_addr[5:4] == 2'b01;

  always_comb begin
    local_data = '0;
    case (access_addr)
      ADDR_DESC0, ADDR_DESC1, ADDR_DESC2, ADDR_DESC3: local_data = desc_word[access_addr[1:0]];
      ADDR_STATUS: local_data = {30'd0, mbist_active, core_ready};
      ADDR_ID: local_data = {revision, IDCODE_VALUE[REVISION_LSB-1:0]};
      default: begin
      end
    endcase
  end

  // Capture the access
  always_ff @(posedge clk) begin
    if (state == IDLE && reg_req) begin
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // Hold the core request data from the decode until the next core access.
  // It has no reset, so a fabric reset leaves it steady for the core side.
  always_ff @(posedge clk) begin
    if (state == DECODE && core_access) begin
      request_write <= access_write;
      request_addr <= access_addr;
      request_desc.mem_addr <= {desc_word[1][7:0], desc_word[0]};
      request_desc.buf_offset <= desc_word[1][19:8];
      request_desc.quadrant <= desc_word[1][21:20];
      request_desc.store <= desc_word[1][22];
      request_desc.thread <= desc_word[1][27:24];
      request_desc.row_len <= desc_word[2][12:0];
      request_desc.row_count <= desc_word[2][28:16];
      request_desc.mem_stride <= access_wdata[19:0];
      request_desc.buf_pitch <= access_wdata[31:20];
      request_desc.slot <= 1'b0;
    end
  end

  // Step the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      for (int i = 0; i < 4; i++) begin
        desc_word[i] <= '0;
      end
    end else begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
      case (state)
        IDLE: begin
          if (reg_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (!core_access) begin
            state <= LOCAL;
          end else if (core_ready && !acknowledge_sync) begin
            request <= 1'b1;
            state <= CORE_REQUEST;
          end else begin
            state <= CORE_WAIT;
          end
        end
        LOCAL: begin
          reg_ack <= 1'b1;
          if (access_write) begin
            if (access_addr[5:2] == 4'd0) begin
              desc_word[access_addr[1:0]] <= access_wdata;
            end
          end else begin
            reg_rdata <= local_data;
          end
          state <= ACKED;
        end
        ACKED: begin
          // Skip the edge that ends the acknowledge cycle, because a
          // registered master still holds reg_req there.
          state <= IDLE;
        end
        CORE_WAIT: begin
          if (core_ready && !acknowledge_sync) begin
            request <= 1'b1;
            state <= CORE_REQUEST;
          end
        end
        default: begin
          // Finish only while the core is ready. The core keeps an
          // acknowledge given just before its reset.
          if (acknowledge_sync && core_ready) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            if (access_write) begin
              if (access_addr == ADDR_DESC3) begin
                desc_word[3] <= access_wdata;
              end
            end else begin
              reg_rdata <= response_data;
            end
            state <= ACKED;
          end
        end
      endcase
    end
  end

endmodule
