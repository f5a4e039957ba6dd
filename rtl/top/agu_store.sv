// Store address generator
module agu_store
  import mdc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        st_desc_valid,
  output logic        st_desc_ready,
  input  desc_t       st_desc,

  output logic [3:0]  st_cmd_valid,
  output logic        st_cmd_read,
  output logic [6:0]  st_cmd_row,
  output logic        st_cmd_emit,
  output logic [5:0]  st_cmd_src_start,
  output logic [4:0]  st_cmd_dst_start,
  output logic [5:0]  st_cmd_length,
  output logic [2:0]  st_cmd_row_log2,
  output logic [2:0]  st_cmd_stride_log2,

  output logic        st_issued_valid,
  output logic [3:0]  st_issued_thread,
  output logic        st_issued_slot,

  input  logic        beat_sent,
  input  logic        stage_hold,
  output logic [34:0] hdr_addr,
  output logic [3:0]  hdr_thread,
  output logic        hdr_slot,
  output logic        hdr_last
);

  // Command flop to staging capture, in core_clk edges
  localparam int HEADER_DELAY = 6;

  logic        piece_valid;
  logic        piece_take;
  logic [34:0] piece_addr;
  logic [4:0]  piece_offset;
  logic [5:0]  piece_length;
  logic [11:0] piece_buf;
  logic        piece_span;
  logic [2:0]  piece_row_log2;
  logic [2:0]  piece_stride_log2;
  logic [1:0]  piece_quadrant;
  logic [3:0]  piece_thread;
  logic        piece_slot;
  logic        piece_last;
  logic        piece_parity;

  // verilator lint_off PINCONNECTEMPTY
  chunk_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .desc_valid        (st_desc_valid),
    .desc_ready        (st_desc_ready),
    .desc              (st_desc),
    .piece_valid       (piece_valid),
    .piece_take        (piece_take),
    .piece_addr        (piece_addr),
    .piece_offset      (piece_offset),
    .piece_length      (piece_length),
    .piece_buf         (piece_buf),
    .piece_span        (piece_span),
    .piece_split       (),
    .piece_row_log2    (piece_row_log2),
    .piece_stride_log2 (piece_stride_log2),
    .piece_quadrant    (piece_quadrant),
    .piece_thread      (piece_thread),
    .piece_slot        (piece_slot),
    .piece_last        (piece_last),
    .piece_parity      (piece_parity)
  );
  // verilator lint_on PINCONNECTEMPTY

  // Rows held in the partition window. They belong to the descriptor whose
  // parity they carry, because the fabric may rewrite the buffer between
  // two stores.
  logic       last_ok;
  logic [6:0] last_row;
  logic [6:0] last_row_less1;
  logic       carry_ok;
  logic [6:0] carry_row;
  logic       window_parity;

  logic       fresh;
  logic [6:0] row;
  logic [6:0] next_row;
  logic       hit_last;
  logic       hit_before_last;
  logic       hit_carry;
  logic       need_read;
  logic       need_emit;
  logic [6:0] read_row;
  logic       from_carry;
  logic       emit_ok;
  logic       issue;
  logic [6:0] reserved;

  assign fresh           = window_parity == piece_parity;
  assign row             = piece_buf[11:5];
  assign next_row        = row + 7'd1;
  assign hit_last        = fresh && last_ok && row == last_row;
  assign hit_before_last = fresh && last_ok && row == last_row_less1;
  assign hit_carry       = fresh && carry_ok && row == carry_row;

  // Choose the read and the window half of the piece
  always_comb begin
    need_read  = 1'b0;
    need_emit  = 1'b1;
    read_row   = row;
    from_carry = 1'b0;
    if (!piece_span) begin
      if (hit_last) begin
        from_carry = 1'b0;
      end else if (hit_carry) begin
        from_carry = 1'b1;
      end else begin
        need_read = 1'b1;
      end
    end else begin
      from_carry = 1'b1;
      if (hit_before_last && hit_carry) begin
        need_read = 1'b0;
      end else if (hit_last) begin
        need_read = 1'b1;
        read_row  = next_row;
      end else begin
        need_read = 1'b1;
        need_emit = 1'b0;
      end
    end
  end

  // Hold back beats that the staging could not take
  assign emit_ok    = !reserved[6] && !stage_hold;
  assign issue      = piece_valid && (!need_emit || emit_ok);
  assign piece_take = issue && need_emit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 7'(piece_take) - 7'(beat_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_ok       <= 1'b0;
      carry_ok      <= 1'b0;
      window_parity <= 1'b0;
    end else if (issue && need_read) begin
      last_ok       <= 1'b1;
      carry_ok      <= fresh && last_ok;
      window_parity <= piece_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && need_read) begin
      last_row       <= read_row;
      last_row_less1 <= read_row - 7'd1;
      carry_row      <= last_row;
    end
  end

  // Command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_cmd_valid <= '0;
    end else begin
      st_cmd_valid <= issue ? 4'b0001 << piece_quadrant : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      st_cmd_read        <= need_read;
      st_cmd_row         <= read_row;
      st_cmd_emit        <= need_emit;
      st_cmd_src_start   <= {!from_carry, piece_buf[4:0]};
      st_cmd_dst_start   <= piece_offset;
      st_cmd_length      <= piece_length;
      st_cmd_row_log2    <= piece_row_log2;
      st_cmd_stride_log2 <= piece_stride_log2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_issued_valid <= 1'b0;
    end else begin
      st_issued_valid <= piece_take && piece_last;
    end
  end

  always_ff @(posedge clk) begin
    if (piece_take) begin
      st_issued_thread <= piece_thread;
      st_issued_slot   <= piece_slot;
    end
  end

  // Delay the beat header to meet the partition's beat at the staging
  typedef struct packed {
    logic [34:0] addr;
    logic [3:0]  thread;
    logic        slot;
    logic        last;
  } header_t;

  header_t header [HEADER_DELAY];

  always_ff @(posedge clk) begin
    header[0].addr   <= piece_addr;
    header[0].thread <= piece_thread;
    header[0].slot   <= piece_slot;
    header[0].last   <= piece_last;
    for (int i = 1; i < HEADER_DELAY; i++) begin
      header[i] <= header[i-1];
    end
  end

  assign hdr_addr   = header[HEADER_DELAY-1].addr;
  assign hdr_thread = header[HEADER_DELAY-1].thread;
  assign hdr_slot   = header[HEADER_DELAY-1].slot;
  assign hdr_last   = header[HEADER_DELAY-1].last;

endmodule
