// MBIST of the quadrant SRAMs
module quad_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_sel,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,
  output logic         bist_wr_en,
  output logic [6:0]   bist_wr_addr,
  output logic [63:0]  bist_wr_data,
  output logic [63:0]  bist_wr_mask,
  output logic         bist_rd_en,
  output logic [6:0]   bist_rd_addr,
  input  logic [63:0]  load_rd_data [4],
  input  logic [63:0]  store_rd_data [4]
);

  logic        start_held;
  logic        start;
  logic        engine_fail;
  logic        check;
  logic        expect_even;
  logic        expect_odd;
  logic [63:0] expected;
  logic [63:0] sram_rd_data [8];
  logic [7:1]  compare_fail;

  // Register the start pulse at the partition edge, and hold it until the
  // SRAMs are on the BIST side. The top starts its own engines before the
  // fabric ports here have drained.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      start <= 1'b0;
    end else begin
      start_held <= (start_held || bist_start) && !start;
      start <= (start_held || bist_start) && bist_sel && !start;
    end
  end

  // Drive all eight SRAMs from one engine, which checks load SRAM 0 itself
  march_engine #(
    .ADDR_BITS (7),
    .DATA_BITS (64),
    .MASK_TEST (1'b1)
  ) u_engine (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .done    (bist_done),
    .fail    (engine_fail),
    .wr_en   (bist_wr_en),
    .wr_addr (bist_wr_addr),
    .wr_data (bist_wr_data),
    .wr_mask (bist_wr_mask),
    .rd_en   (bist_rd_en),
    .rd_addr (bist_rd_addr),
    .rd_data (load_rd_data[0])
  );

  // Follow the expected word of each read
  // The engine puts the expected word on wr_data while it reads, and every
  // word is built from one even and one odd bit.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      check <= 1'b0;
    end else begin
      check <= bist_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_rd_en) begin
      expect_even <= bist_wr_data[0];
      expect_odd <= bist_wr_data[1];
    end
  end

  assign expected = {32{expect_odd, expect_even}};

  // Compare the other seven SRAMs
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sram_rd_data[j] = load_rd_data[j];
      sram_rd_data[4 + j] = store_rd_data[j];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 1; m < 8; m++) begin
      if (!rst_n || start) begin
        compare_fail[m] <= 1'b0;
      end else if (check && sram_rd_data[m] != expected) begin
        compare_fail[m] <= 1'b1;
      end
    end
  end

  assign bist_fail = {compare_fail, engine_fail};

endmodule
