// Descriptor to chunk pieces
module chunk_walker
  import mdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  // The direction bit is not needed here
  // verilator lint_off UNUSEDSIGNAL
  input  desc_t       desc,
  // verilator lint_on UNUSEDSIGNAL

  output logic        piece_valid,
  input  logic        piece_take,
  output logic [34:0] piece_addr,
  output logic [4:0]  piece_offset,
  output logic [5:0]  piece_length,
  output logic [11:0] piece_buf,
  output logic        piece_span,
  output logic        piece_split,
  output logic [2:0]  piece_row_log2,
  output logic [2:0]  piece_stride_log2,
  output logic [1:0]  piece_quadrant,
  output logic [3:0]  piece_thread,
  output logic        piece_slot,
  output logic        piece_last,
  output logic        piece_parity
);

  localparam int QUEUE = 4;

  // Descriptor constants
  logic        prep;
  logic        parity;
  logic [12:0] row_len;
  logic [12:0] row_count;
  logic [19:0] stride;
  logic [11:0] pitch;
  logic [1:0]  quadrant;
  logic [3:0]  thread;
  logic        slot;
  logic        packed_rows;
  logic [1:0]  row_log2;
  logic [2:0]  stride_log2;
  logic [12:0] count_less1;

  // Row generator
  logic        row_valid;
  logic [39:0] row_addr;
  logic [11:0] row_buf;
  logic [12:0] rows_left;
  logic        launch;

  // Setup register
  logic        setup_valid;
  logic [34:0] setup_chunk;
  logic [4:0]  setup_offset;
  logic [4:0]  setup_first_unit;
  logic [12:0] setup_end_unit;
  logic [5:0]  setup_count_low;
  logic [11:0] setup_buf;
  logic        setup_packed;
  logic [1:0]  setup_row_log2;
  logic [2:0]  setup_stride_log2;
  logic [1:0]  setup_quadrant;
  logic [3:0]  setup_thread;
  logic        setup_slot;
  logic        setup_parity;
  logic        setup_last;

  // Accept one descriptor once the previous one has launched every row
  assign desc_ready = !prep && !row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep   <= 1'b0;
      parity <= 1'b0;
    end else begin
      prep <= desc_valid && desc_ready;
      if (desc_valid && desc_ready) begin
        parity <= !parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      row_len   <= desc.row_len;
      row_count <= desc.row_count;
      stride    <= desc.mem_stride;
      pitch     <= desc.buf_pitch;
      quadrant  <= desc.quadrant;
      thread    <= desc.thread;
      slot      <= desc.slot;
    end
  end

  // Detect packed rows
  logic       length_power;
  logic       stride_power;
  logic [1:0] length_log2;
  logic [2:0] stride_exp;
  logic       start_aligned;
  logic       is_packed;

  always_comb begin
    length_power = row_len[12:4] == '0 && row_len[3:0] != '0
                && (row_len[3:0] & (row_len[3:0] - 4'd1)) == '0;
    stride_power = stride[19:5] == '0 && stride[0] == 1'b0 && stride[4:1] != '0
                && (stride[4:1] & (stride[4:1] - 4'd1)) == '0;
    length_log2  = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (row_len[i]) begin
        length_log2 = 2'(i);
      end
    end
    stride_exp = 3'd1;
    for (int i = 2; i < 5; i++) begin
      if (stride[i]) begin
        stride_exp = 3'(i);
      end
    end
    start_aligned = (row_addr[3:0] & (row_len[3:0] - 4'd1)) == '0;
    is_packed = length_power && stride_power && start_aligned
             && {1'b0, length_log2} < stride_exp
             && {1'b0, pitch} == row_len;
  end

  always_ff @(posedge clk) begin
    if (prep) begin
      packed_rows <= is_packed;
      row_log2    <= length_log2;
      stride_log2 <= stride_exp;
      count_less1 <= (is_packed ? row_count : row_len) - 13'd1;
    end
  end

  // Queue of setup results
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_pop;

  // Launch rows while the queue has room for them
  assign launch = row_valid && ({1'b0, queue_count} + {3'b000, setup_valid}) < 4'(QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (prep) begin
      row_valid <= 1'b1;
    end else if (launch && rows_left == 13'd1) begin
      row_valid <= 1'b0;
    end
  end

  // Step the row address. The upper half only moves by one, so it is chosen
  // by the carry of the lower half instead of waiting for it.
  logic [20:0] low_sum;
  logic [19:0] high_next;

  always_comb begin
    low_sum = {1'b0, row_addr[19:0]} + {1'b0, stride};
    if (low_sum[20] && !stride[19]) begin
      high_next = row_addr[39:20] + 20'd1;
    end else if (!low_sum[20] && stride[19]) begin
      high_next = row_addr[39:20] - 20'd1;
    end else begin
      high_next = row_addr[39:20];
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      row_addr <= desc.mem_addr;
      row_buf  <= desc.buf_offset;
    end else if (launch) begin
      row_addr <= {high_next, low_sum[19:0]};
      row_buf  <= row_buf + pitch;
    end
    if (prep) begin
      rows_left <= is_packed ? 13'd1 : row_count;
    end else if (launch) begin
      rows_left <= rows_left - 13'd1;
    end
  end

  // Locate the row in units of packed rows or bytes
  logic [4:0] first_unit;

  assign first_unit = packed_rows ? row_addr[4:0] >> stride_log2 : row_addr[4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      setup_chunk       <= row_addr[39:5];
      setup_offset      <= row_addr[4:0];
      setup_first_unit  <= first_unit;
      setup_end_unit    <= {8'd0, first_unit} + count_less1;
      setup_count_low   <= count_less1[5:0] + 6'd1;
      setup_buf         <= row_buf;
      setup_packed      <= packed_rows;
      setup_row_log2    <= row_log2;
      setup_stride_log2 <= stride_log2;
      setup_quadrant    <= quadrant;
      setup_thread      <= thread;
      setup_slot        <= slot;
      setup_parity      <= parity;
      setup_last        <= rows_left == 13'd1;
    end
  end

  // Split the row into first, middle and last chunk pieces
  logic [2:0]  unit_shift;
  logic [5:0]  units_per_chunk;
  logic [11:0] chunks_less1;
  logic        single_chunk;
  logic [5:0]  first_units;
  logic [5:0]  last_units;
  logic [1:0]  length_shift;
  logic [5:0]  first_length;
  logic [5:0]  last_length;
  logic [5:0]  full_length;
  logic [4:0]  middle_offset;
  logic [4:0]  row_mask;

  always_comb begin
    unit_shift      = setup_packed ? 3'd5 - setup_stride_log2 : 3'd5;
    units_per_chunk = 6'd1 << unit_shift;
    chunks_less1    = 12'(setup_end_unit >> unit_shift);
    single_chunk    = chunks_less1 == '0;
    first_units     = single_chunk ? setup_count_low
                                   : units_per_chunk - {1'b0, setup_first_unit};
    last_units      = (setup_end_unit[5:0] & (units_per_chunk - 6'd1)) + 6'd1;
    length_shift    = setup_packed ? setup_row_log2 : 2'd0;
    first_length    = first_units << length_shift;
    last_length     = last_units << length_shift;
    full_length     = units_per_chunk << length_shift;
    row_mask        = 5'((6'd1 << setup_stride_log2) - 6'd1);
    middle_offset   = setup_packed ? setup_offset & row_mask : 5'd0;
  end

  typedef struct packed {
    logic [34:0] chunk;
    logic [11:0] buffer;
    logic [4:0]  first_offset;
    logic [4:0]  middle_offset;
    logic [5:0]  first_length;
    logic [5:0]  last_length;
    logic [5:0]  full_length;
    logic [11:0] chunks_less1;
    logic        single;
    logic [2:0]  row_log2;
    logic [2:0]  stride_log2;
    logic [1:0]  quadrant;
    logic [3:0]  thread;
    logic        slot;
    logic        parity;
    logic        last;
  } job_t;

  job_t queue [QUEUE];
  job_t head;

  always_ff @(posedge clk) begin
    if (setup_valid) begin
      queue[queue_write].chunk         <= setup_chunk;
      queue[queue_write].buffer        <= setup_buf;
      queue[queue_write].first_offset  <= setup_offset;
      queue[queue_write].middle_offset <= middle_offset;
      queue[queue_write].first_length  <= first_length;
      queue[queue_write].last_length   <= last_length;
      queue[queue_write].full_length   <= full_length;
      queue[queue_write].chunks_less1  <= chunks_less1;
      queue[queue_write].single        <= single_chunk;
      queue[queue_write].row_log2      <= setup_packed ? {1'b0, setup_row_log2} : 3'd5;
      queue[queue_write].stride_log2   <= setup_packed ? setup_stride_log2 : 3'd5;
      queue[queue_write].quadrant      <= setup_quadrant;
      queue[queue_write].thread        <= setup_thread;
      queue[queue_write].slot          <= setup_slot;
      queue[queue_write].parity        <= setup_parity;
      queue[queue_write].last          <= setup_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(setup_valid);
      queue_read  <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(setup_valid) - 3'(queue_pop);
    end
  end

  assign head = queue[queue_read];

  // Walk the chunks of the current job
  logic        walk_valid;
  logic [34:0] walk_chunk;
  logic [11:0] walk_buf;
  logic [11:0] walk_left;
  logic        walk_first;
  logic        walk_final;
  logic [4:0]  job_first_offset;
  logic [4:0]  job_middle_offset;
  logic [5:0]  job_first_length;
  logic [5:0]  job_last_length;
  logic [5:0]  job_full_length;
  logic [2:0]  job_row_log2;
  logic [2:0]  job_stride_log2;
  logic [1:0]  job_quadrant;
  logic [3:0]  job_thread;
  logic        job_slot;
  logic        job_parity;
  logic        job_last;
  logic        advance;
  logic        step;
  logic [5:0]  walk_length;
  logic [4:0]  walk_offset;
  logic [6:0]  row_end;
  logic [6:0]  column_end;

  assign advance   = !piece_valid || piece_take;
  assign step      = walk_valid && advance;
  assign queue_pop = queue_count != '0 && (!walk_valid || (step && walk_final));

  always_comb begin
    if (walk_first) begin
      walk_length = job_first_length;
      walk_offset = job_first_offset;
    end else begin
      walk_length = walk_final ? job_last_length : job_full_length;
      walk_offset = job_middle_offset;
    end
    row_end    = {2'b00, walk_buf[4:0]} + {1'b0, walk_length};
    column_end = {4'd0, walk_buf[2:0]} + {1'b0, walk_length};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else if (queue_pop) begin
      walk_valid <= 1'b1;
    end else if (step && walk_final) begin
      walk_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      job_first_offset  <= head.first_offset;
      job_middle_offset <= head.middle_offset;
      job_first_length  <= head.first_length;
      job_last_length   <= head.last_length;
      job_full_length   <= head.full_length;
      job_row_log2      <= head.row_log2;
      job_stride_log2   <= head.stride_log2;
      job_quadrant      <= head.quadrant;
      job_thread        <= head.thread;
      job_slot          <= head.slot;
      job_parity        <= head.parity;
      job_last          <= head.last;
      walk_chunk <= head.chunk;
      walk_buf   <= head.buffer;
      walk_left  <= head.chunks_less1;
      walk_first <= 1'b1;
      walk_final <= head.single;
    end else if (step) begin
      walk_chunk <= walk_chunk + 35'd1;
      walk_buf   <= walk_buf + {6'd0, walk_length};
      walk_left  <= walk_left - 12'd1;
      walk_first <= 1'b0;
      walk_final <= walk_left == 12'd1;
    end
  end

  // Piece register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      piece_valid <= 1'b0;
    end else if (advance) begin
      piece_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      piece_addr        <= walk_chunk;
      piece_offset      <= walk_offset;
      piece_length      <= walk_length;
      piece_buf         <= walk_buf;
      piece_span        <= row_end > 7'd32;
      piece_split       <= column_end > 7'd32;
      piece_row_log2    <= job_row_log2;
      piece_stride_log2 <= job_stride_log2;
      piece_quadrant    <= job_quadrant;
      piece_thread      <= job_thread;
      piece_slot        <= job_slot;
      piece_last        <= job_last && walk_final;
      piece_parity      <= job_parity;
    end
  end

endmodule
