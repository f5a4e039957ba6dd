// Response beat crossbar to the load SRAMs
module load_xbar (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          ld_valid,
  input  logic [255:0]  ld_data,
  input  logic [11:0]   ld_buf_start,
  input  logic [4:0]    ld_src_start,
  input  logic [5:0]    ld_length,
  input  logic [2:0]    ld_row_log2,
  input  logic [2:0]    ld_stride_log2,
  output logic [3:0]    sram_wr_en,
  output logic [6:0]    sram_wr_row [4],
  output logic [63:0]   sram_wr_data [4],
  output logic [63:0]   sram_wr_mask [4]
);

  logic         in_valid;
  logic [255:0] in_data;
  logic [11:0]  in_buf_start;
  logic [4:0]   in_src_start;
  logic [5:0]   in_length;
  logic [2:0]   in_row_log2;
  logic [2:0]   in_stride_log2;

  logic         in_clk;
  logic         out_clk;

  logic [7:0]   rotated [32];
  logic [7:0]   gather_terms [32][32];
  logic [7:0]   gathered [32];
  logic         mid_valid;
  logic [7:0]   mid_data [32];
  logic [11:0]  mid_buf_start;
  logic [5:0]   mid_length;
  logic         mid_clk;

  logic [7:0]   placed [32];
  logic [31:0]  length_lanes;
  logic [31:0]  byte_enable;
  logic [6:0]   next_row [4];

  logic [255:0] out_data;
  logic [31:0]  out_enable;

  // Returns the chunk offset, relative to src_start, of beat byte k
  function automatic logic [4:0] gather_index(input int k, input logic [2:0] row_log2, input logic [2:0] stride_log2);
    int high;
    int low;
    high = k >> row_log2;
    low = k & ((1 << row_log2) - 1);
    return 5'((high << stride_log2) + low);
  endfunction

  // Returns whether beat byte k can come from offset i for any L and S
  function automatic bit gather_reachable(input int k, input logic [4:0] i);
    for (int l = 0; l < 8; l++) begin
      for (int s = 0; s < 8; s++) begin
        if (gather_index(k, 3'(l), 3'(s)) == i) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Capture the beat at the partition edge
  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ld_valid;
    end
  end

  always_ff @(posedge in_clk) begin
    in_data <= ld_data;
    in_buf_start <= ld_buf_start;
    in_src_start <= ld_src_start;
    in_length <= ld_length;
    in_row_log2 <= ld_row_log2;
    in_stride_log2 <= ld_stride_log2;
  end

  // Rotate the chunk so that src_start comes first
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      rotated[i] = in_data[8 * 5'(i + 32'(in_src_start)) +: 8];
    end
  end

  // Gather the packed rows into consecutive beat bytes
  for (genvar k = 0; k < 32; k++) begin : g_gather
    for (genvar i = 0; i < 32; i++) begin : g_source
      if (gather_reachable(k, 5'(i))) begin : g_hit
        assign gather_terms[k][i] = gather_index(k, in_row_log2, in_stride_log2) == 5'(i) ? rotated[i] : 8'h00;
      end else begin : g_miss
        assign gather_terms[k][i] = 8'h00;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      gathered[k] = 8'h00;
      for (int i = 0; i < 32; i++) begin
        gathered[k] = gathered[k] | gather_terms[k][i];
      end
    end
  end

  // Register the gathered beat
  // The gather and the placement do not fit one core_clk cycle together, so
  // the beat takes one more edge here and reaches the SRAM at the eighth.
  clock_gate u_mid_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (mid_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
    end else begin
      mid_valid <= in_valid;
    end
  end

  always_ff @(posedge mid_clk) begin
    mid_data <= gathered;
    mid_buf_start <= in_buf_start;
    mid_length <= in_length;
  end

  // Place beat byte k at buffer lane buf_start + k
  always_comb begin
    for (int d = 0; d < 32; d++) begin
      placed[d] = mid_data[5'(d - 32'(mid_buf_start[4:0]))];
      length_lanes[d] = 6'(d) < mid_length;
    end
    for (int d = 0; d < 32; d++) begin
      byte_enable[d] = mid_valid && length_lanes[5'(d - 32'(mid_buf_start[4:0]))];
    end
  end

  // Select the row of each SRAM
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      next_row[j] = mid_buf_start[11:5] + 7'(2'(j) < mid_buf_start[4:3]);
    end
  end

  // Register the SRAM write inputs
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (mid_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_wr_en <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        sram_wr_en[j] <= |byte_enable[8 * j +: 8];
      end
    end
  end

  always_ff @(posedge out_clk) begin
    for (int d = 0; d < 32; d++) begin
      out_data[8 * d +: 8] <= placed[d];
    end
    out_enable <= byte_enable;
    sram_wr_row <= next_row;
  end

  // Expand byte enables to bit masks
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sram_wr_data[j] = out_data[64 * j +: 64];
      for (int b = 0; b < 8; b++) begin
        sram_wr_mask[j][8 * b +: 8] = {8{out_enable[8 * j + b]}};
      end
    end
  end

endmodule
