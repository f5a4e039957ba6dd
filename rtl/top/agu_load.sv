// Load address generator
module agu_load
  import mdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ld_desc_valid,
  output logic        ld_desc_ready,
  input  desc_t       ld_desc,

  output logic        rd_req_valid,
  input  logic        rd_req_ready,
  output logic [34:0] rd_req_addr,
  output entry_t      rd_req_entry,

  output logic        ld_issued_valid,
  output logic [3:0]  ld_issued_thread,
  output logic        ld_issued_slot
);

  logic        piece_valid;
  logic        piece_take;
  logic [34:0] piece_addr;
  logic [4:0]  piece_offset;
  logic [5:0]  piece_length;
  logic [11:0] piece_buf;
  logic        piece_split;
  logic [2:0]  piece_row_log2;
  logic [2:0]  piece_stride_log2;
  logic [1:0]  piece_quadrant;
  logic [3:0]  piece_thread;
  logic        piece_slot;
  logic        piece_last;

  // verilator lint_off PINCONNECTEMPTY
  chunk_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (ld_desc_valid),
    .desc_ready        (ld_desc_ready),
    .desc              (ld_desc),
    .piece_valid       (piece_valid),
    .piece_take        (piece_take),
    .piece_addr        (piece_addr),
    .piece_offset      (piece_offset),
    .piece_length      (piece_length),
    .piece_buf         (piece_buf),
    .piece_span        (),
    .piece_split       (piece_split),
    .piece_row_log2    (piece_row_log2),
    .piece_stride_log2 (piece_stride_log2),
    .piece_quadrant    (piece_quadrant),
    .piece_thread      (piece_thread),
    .piece_slot        (piece_slot),
    .piece_last        (piece_last),
    .piece_parity      ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Split a piece at the buffer row end when one SRAM would need both rows
  logic        second_half;
  logic        advance;
  logic [5:0]  head_length;
  logic [4:0]  tail_offset;
  logic [5:0]  tail_length;
  logic [11:0] tail_buf;
  entry_t      entry;
  logic        entry_last;

  assign head_length = 6'd32 - {1'b0, piece_buf[4:0]};
  assign tail_offset = piece_offset + head_length[4:0];
  assign tail_length = piece_length - head_length;
  assign tail_buf    = {piece_buf[11:5] + 7'd1, 5'd0};
  assign piece_take  = advance && piece_valid && (!piece_split || second_half);
  assign entry_last  = piece_last && (!piece_split || second_half);

  always_comb begin
    entry             = '0;
    entry.quadrant    = piece_quadrant;
    entry.row_log2    = piece_row_log2;
    entry.stride_log2 = piece_stride_log2;
    entry.thread      = piece_thread;
    entry.slot        = piece_slot;
    if (second_half) begin
      entry.buf_start = tail_buf;
      entry.src_start = tail_offset;
      entry.length    = tail_length;
    end else begin
      entry.buf_start = piece_buf;
      entry.src_start = piece_offset;
      entry.length    = piece_split ? head_length : piece_length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
    end else if (advance && piece_valid && piece_split) begin
      second_half <= !second_half;
    end
  end

  // Request queue of two. Filling it depends on its own count only, so that
  // rd_req_ready reaches no further than the queue.
  logic [1:0]  count;
  logic        push;
  logic        pop;
  logic [34:0] spare_addr;
  entry_t      spare_entry;
  logic        spare_last;
  logic        request_last;

  assign advance      = count != 2'd2;
  assign push         = advance && piece_valid;
  assign pop          = rd_req_valid && rd_req_ready;
  assign rd_req_valid = count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (count == 2'd0 || (count == 2'd1 && pop)) begin
      rd_req_addr  <= piece_addr;
      rd_req_entry <= entry;
      request_last <= entry_last;
    end else if (pop) begin
      rd_req_addr  <= spare_addr;
      rd_req_entry <= spare_entry;
      request_last <= spare_last;
    end
    if (push) begin
      spare_addr  <= piece_addr;
      spare_entry <= entry;
      spare_last  <= entry_last;
    end
  end

  // Report the descriptor issued once its last read is accepted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_issued_valid <= 1'b0;
    end else begin
      ld_issued_valid <= pop && request_last;
    end
  end

  always_ff @(posedge clk) begin
    ld_issued_thread <= rd_req_entry.thread;
    ld_issued_slot   <= rd_req_entry.slot;
  end

endmodule
