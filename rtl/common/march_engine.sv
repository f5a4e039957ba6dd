// March C- and mask test engine
module march_engine #(
  parameter int ADDR_BITS = 7,
  parameter int DATA_BITS = 64,
  parameter bit MASK_TEST = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  output logic                 done,
  output logic                 fail,
  output logic                 wr_en,
  output logic [ADDR_BITS-1:0] wr_addr,
  output logic [DATA_BITS-1:0] wr_data,
  output logic [DATA_BITS-1:0] wr_mask,
  output logic                 rd_en,
  output logic [ADDR_BITS-1:0] rd_addr,
  input  logic [DATA_BITS-1:0] rd_data
);

  // Elements 0 to 5 are March C-. Elements 6 to 11 are the mask test, three
  // for each mask: clear with a full mask, set under the mask, read back.
  localparam logic [3:0] LAST_ELEMENT = MASK_TEST ? 4'd11 : 4'd5;
  localparam logic [ADDR_BITS-1:0] TOP_ADDR = '1;

  // One operation. Even and odd bits of the data and mask words are
  // programmed separately, which covers both masks. In a read the data
  // fields hold the expected word, so a comparator outside can follow along.
  typedef struct packed {
    logic write;
    logic read;
    logic data_even;
    logic data_odd;
    logic mask_even;
    logic mask_odd;
  } op_t;

  logic                 running;
  logic                 draining;
  logic [3:0]           element;
  logic                 second;
  logic [ADDR_BITS-1:0] addr;
  logic                 data_even;
  logic                 data_odd;
  logic                 mask_even;
  logic                 mask_odd;

  logic                 check;
  logic                 check_even;
  logic                 check_odd;

  logic                 last_op;
  logic                 last_word;
  logic                 finished;
  logic [3:0]           next_element;
  logic                 next_second;
  logic [ADDR_BITS-1:0] next_addr;
  op_t                  next_op;

  function automatic logic two_ops(input logic [3:0] e);
    return e >= 4'd1 && e <= 4'd4;
  endfunction

  function automatic logic descending(input logic [3:0] e);
    return e == 4'd3 || e == 4'd4;
  endfunction

  function automatic logic [DATA_BITS-1:0] pattern(input logic even, input logic odd);
    logic [DATA_BITS-1:0] word;
    for (int i = 0; i < DATA_BITS; i++) begin
      word[i] = i % 2 == 1 ? odd : even;
    end
    return word;
  endfunction

  function automatic op_t decode(input logic [3:0] e, input logic s);
    op_t o;
    o = '{write: 1'b1, read: 1'b0, data_even: 1'b0, data_odd: 1'b0, mask_even: 1'b1, mask_odd: 1'b1};
    case (e)
      4'd1, 4'd3: begin
        o.write = s;
        o.read = !s;
        o.data_even = s;
        o.data_odd = s;
      end
      4'd2, 4'd4: begin
        o.write = s;
        o.read = !s;
        o.data_even = !s;
        o.data_odd = !s;
      end
      4'd5: begin
        o.write = 1'b0;
        o.read = 1'b1;
      end
      4'd7, 4'd10: begin
        o.data_even = 1'b1;
        o.data_odd = 1'b1;
        o.mask_even = e == 4'd7;
        o.mask_odd = e == 4'd10;
      end
      4'd8, 4'd11: begin
        o.write = 1'b0;
        o.read = 1'b1;
        o.data_even = e == 4'd8;
        o.data_odd = e == 4'd11;
      end
      default: begin
      end
    endcase
    return o;
  endfunction

  // Step through words and elements
  always_comb begin
    last_op = !two_ops(element) || second;
    last_word = descending(element) ? addr == '0 : addr == TOP_ADDR;
    finished = last_op && last_word && element == LAST_ELEMENT;
    next_element = element;
    next_second = 1'b0;
    next_addr = addr;
    if (!last_op) begin
      next_second = 1'b1;
    end else if (!last_word) begin
      next_addr = descending(element) ? addr - 1'b1 : addr + 1'b1;
    end else begin
      next_element = element + 4'd1;
      next_addr = descending(next_element) ? TOP_ADDR : '0;
    end
    next_op = decode(next_element, next_second);
  end

  // Sequence control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      check <= 1'b0;
      wr_en <= 1'b0;
      rd_en <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      check <= 1'b0;
      wr_en <= 1'b1;
      rd_en <= 1'b0;
    end else begin
      draining <= running && finished;
      check <= rd_en;
      if (draining) begin
        done <= 1'b1;
      end
      if (check && rd_data != pattern(check_even, check_odd)) begin
        fail <= 1'b1;
      end
      if (running) begin
        running <= !finished;
        wr_en <= !finished && next_op.write;
        rd_en <= !finished && next_op.read;
      end
    end
  end

  // Address and pattern
  always_ff @(posedge clk) begin
    if (start) begin
      element <= 4'd0;
      second <= 1'b0;
      addr <= '0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
      mask_even <= 1'b1;
      mask_odd <= 1'b1;
    end else if (running) begin
      element <= next_element;
      second <= next_second;
      addr <= next_addr;
      data_even <= next_op.data_even;
      data_odd <= next_op.data_odd;
      mask_even <= next_op.mask_even;
      mask_odd <= next_op.mask_odd;
    end
    if (rd_en) begin
      check_even <= data_even;
      check_odd <= data_odd;
    end
  end

  assign wr_addr = addr;
  assign rd_addr = addr;
  assign wr_data = pattern(data_even, data_odd);
  assign wr_mask = pattern(mask_even, mask_odd);

endmodule
