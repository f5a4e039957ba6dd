// Drain crossbar from the store SRAMs
module store_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          st_cmd_valid,
  input  logic          st_cmd_read,
  input  logic [6:0]    st_cmd_row,
  input  logic          st_cmd_emit,
  input  logic [5:0]    st_cmd_src_start,
  input  logic [4:0]    st_cmd_dst_start,
  input  logic [5:0]    st_cmd_length,
  input  logic [2:0]    st_cmd_row_log2,
  input  logic [2:0]    st_cmd_stride_log2,
  output logic          sram_rd_en,
  output logic [6:0]    sram_rd_row,
  input  logic [63:0]   sram_rd_data [4],
  output logic          st_out_valid,
  output logic [255:0]  st_out_data,
  output logic [31:0]   st_out_mask
);

  logic         in_valid;
  logic         in_read;
  logic [6:0]   in_row;
  logic         in_emit;
  logic [5:0]   in_src_start;
  logic [4:0]   in_dst_start;
  logic [5:0]   in_length;
  logic [2:0]   in_row_log2;
  logic [2:0]   in_stride_log2;

  logic         carry_clk;
  logic [255:0] carry;

  logic         read_emit;
  logic [5:0]   read_src_start;
  logic [4:0]   read_dst_start;
  logic [5:0]   read_length;
  logic [2:0]   read_row_log2;
  logic [2:0]   read_stride_log2;

  logic [511:0] window;
  logic         extract_clk;
  logic         extract_emit;
  logic [255:0] extract_data;
  logic [31:0]  extract_lanes;
  logic [4:0]   extract_dst_start;
  logic [2:0]   extract_row_log2;
  logic [2:0]   extract_stride_log2;

  logic [7:0]   scatter_terms [32][32];
  logic         scatter_hits [32][32];
  logic [7:0]   scattered [32];
  logic [31:0]  scattered_mask;
  logic         scatter_clk;
  logic         scatter_emit;
  logic [255:0] scatter_data;
  logic [31:0]  scatter_mask;
  logic [4:0]   scatter_dst_start;

  logic         out_clk;

  // Returns the chunk offset, relative to dst_start, of beat byte k
  function automatic logic [4:0] scatter_index(input int k, input logic [2:0] row_log2, input logic [2:0] stride_log2);
    int high;
    int low;
    high = k >> row_log2;
    low = k & ((1 << row_log2) - 1);
    return 5'((high << stride_log2) + low);
  endfunction

  // Returns whether beat byte k can land on offset j for any L and S
  function automatic bit scatter_reachable(input int k, input logic [4:0] j);
    for (int l = 0; l < 8; l++) begin
      for (int s = 0; s < 8; s++) begin
        if (scatter_index(k, 3'(l), 3'(s)) == j) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Capture the command at the partition edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= st_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_read <= st_cmd_read;
    in_row <= st_cmd_row;
    in_emit <= st_cmd_emit;
    in_src_start <= st_cmd_src_start;
    in_dst_start <= st_cmd_dst_start;
    in_length <= st_cmd_length;
    in_row_log2 <= st_cmd_row_log2;
    in_stride_log2 <= st_cmd_stride_log2;
  end

  // Read the row and shift the window
  assign sram_rd_en = in_valid && in_read;
  assign sram_rd_row = in_row;

  clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (sram_rd_en),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= {sram_rd_data[3], sram_rd_data[2], sram_rd_data[1], sram_rd_data[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_emit <= 1'b0;
    end else begin
      read_emit <= in_valid && in_emit;
    end
  end

  always_ff @(posedge clk) begin
    read_src_start <= in_src_start;
    read_dst_start <= in_dst_start;
    read_length <= in_length;
    read_row_log2 <= in_row_log2;
    read_stride_log2 <= in_stride_log2;
  end

  // Extract 32 bytes from the window at src_start
  assign window = {sram_rd_data[3], sram_rd_data[2], sram_rd_data[1], sram_rd_data[0], carry};

  clock_gate u_extract_gate (
    .clk         (clk),
    .enable      (read_emit),
    .test_enable (scan_en),
    .gated_clk   (extract_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_emit <= 1'b0;
    end else begin
      extract_emit <= read_emit;
    end
  end

  always_ff @(posedge extract_clk) begin
    for (int k = 0; k < 32; k++) begin
      extract_data[8 * k +: 8] <= window[8 * 6'(k + 32'(read_src_start)) +: 8];
      extract_lanes[k] <= 6'(k) < read_length;
    end
    extract_dst_start <= read_dst_start;
    extract_row_log2 <= read_row_log2;
    extract_stride_log2 <= read_stride_log2;
  end

  // Scatter the beat bytes over the packed rows
  for (genvar j = 0; j < 32; j++) begin : g_scatter
    for (genvar k = 0; k < 32; k++) begin : g_source
      if (scatter_reachable(k, 5'(j))) begin : g_hit
        assign scatter_hits[j][k] = extract_lanes[k] && scatter_index(k, extract_row_log2, extract_stride_log2) == 5'(j);
      end else begin : g_miss
        assign scatter_hits[j][k] = 1'b0;
      end
      assign scatter_terms[j][k] = scatter_hits[j][k] ? extract_data[8 * k +: 8] : 8'h00;
    end
  end

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      scattered[j] = 8'h00;
      scattered_mask[j] = 1'b0;
      for (int k = 0; k < 32; k++) begin
        scattered[j] = scattered[j] | scatter_terms[j][k];
        scattered_mask[j] = scattered_mask[j] | scatter_hits[j][k];
      end
    end
  end

  clock_gate u_scatter_gate (
    .clk         (clk),
    .enable      (extract_emit),
    .test_enable (scan_en),
    .gated_clk   (scatter_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scatter_emit <= 1'b0;
    end else begin
      scatter_emit <= extract_emit;
    end
  end

  always_ff @(posedge scatter_clk) begin
    for (int j = 0; j < 32; j++) begin
      scatter_data[8 * j +: 8] <= scattered[j];
    end
    scatter_mask <= scattered_mask;
    scatter_dst_start <= extract_dst_start;
  end

  // Rotate to dst_start into the output flops
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (scatter_emit || st_out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_out_valid <= 1'b0;
    end else begin
      st_out_valid <= scatter_emit;
    end
  end

  // Clock the output flops one cycle beyond the last beat and during reset,
  // so that they hold zeros whenever the valid is low.
  always_ff @(posedge out_clk) begin
    for (int d = 0; d < 32; d++) begin
      if (!rst_n || !scatter_emit) begin
        st_out_data[8 * d +: 8] <= 8'h00;
        st_out_mask[d] <= 1'b0;
      end else begin
        st_out_data[8 * d +: 8] <= scatter_data[8 * 5'(d - 32'(scatter_dst_start)) +: 8];
        st_out_mask[d] <= scatter_mask[5'(d - 32'(scatter_dst_start))];
      end
    end
  end

endmodule
