// Response steering
module rsp_steer
  import mdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rsp_valid,
  input  logic [6:0]   rsp_tag,
  input  logic [255:0] rsp_data,

  output logic         lookup_en,
  output logic [6:0]   lookup_tag,
  // The spare entry bits are never read
  // verilator lint_off UNUSEDSIGNAL
  input  entry_t       lookup_entry,
  // verilator lint_on UNUSEDSIGNAL

  output logic         retire_valid,
  output logic [3:0]   retire_thread,
  output logic         retire_slot,

  output logic [3:0]   ld_valid,
  output logic [255:0] ld_data,
  output logic [11:0]  ld_buf_start,
  output logic [4:0]   ld_src_start,
  output logic [5:0]   ld_length,
  output logic [2:0]   ld_row_log2,
  output logic [2:0]   ld_stride_log2
);

  logic         read_valid;
  logic [255:0] read_data;
  logic [3:0]   decode_valid;
  logic [255:0] decode_data;
  logic [11:0]  decode_buf_start;
  logic [4:0]   decode_src_start;
  logic [5:0]   decode_length;
  logic [2:0]   decode_row_log2;
  logic [2:0]   decode_stride_log2;

  // Edge 2: read the tracker, hold the data beside it
  assign lookup_en  = rsp_valid;
  assign lookup_tag = rsp_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_data <= rsp_data;
  end

  // Edge 3: decode the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= '0;
    end else begin
      decode_valid <= read_valid ? 4'b0001 << lookup_entry.quadrant : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    decode_data        <= read_data;
    decode_buf_start   <= lookup_entry.buf_start;
    decode_src_start   <= lookup_entry.src_start;
    decode_length      <= lookup_entry.length;
    decode_row_log2    <= lookup_entry.row_log2;
    decode_stride_log2 <= lookup_entry.stride_log2;
    retire_thread      <= lookup_entry.thread;
    retire_slot        <= lookup_entry.slot;
  end

  assign retire_valid = |decode_valid;

  // Edge 4: spine register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
    end else begin
      ld_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    ld_data        <= decode_data;
    ld_buf_start   <= decode_buf_start;
    ld_src_start   <= decode_src_start;
    ld_length      <= decode_length;
    ld_row_log2    <= decode_row_log2;
    ld_stride_log2 <= decode_stride_log2;
  end

endmodule
