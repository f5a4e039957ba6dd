// Fabric write port of the store buffer
module fab_wr_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_synced_n,
  input  logic         test_mode,
  input  logic         stop,
  output logic         fab_wr_ready,
  input  logic         fab_wr_en,
  input  logic [8:0]   fab_wr_addr,
  input  logic [63:0]  fab_wr_data,
  input  logic [7:0]   fab_wr_mask,
  output logic [3:0]   sram_wr_en,
  output logic [6:0]   sram_wr_row,
  output logic [63:0]  sram_wr_data,
  output logic [63:0]  sram_wr_mask
);

  logic        accepting;
  logic        request;
  logic [8:0]  request_addr;
  logic [63:0] request_data;
  logic [7:0]  request_mask;

  // Refuse writes in reset and while stopped for MBIST mode
  // The register alone would stay high at the first edge of the reset and
  // take a write that the reset then drops, so the synchronized reset also
  // closes the port directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= !stop;
    end
  end

  assign fab_wr_ready = accepting && (rst_synced_n || test_mode);

  // Register the accepted write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= fab_wr_en && fab_wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= fab_wr_addr;
    request_data <= fab_wr_data;
    request_mask <= fab_wr_mask;
  end

  // Write the addressed SRAM with a bit mask
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sram_wr_en[j] = request && request_addr[1:0] == 2'(j);
    end
    for (int b = 0; b < 8; b++) begin
      sram_wr_mask[8 * b +: 8] = {8{request_mask[b]}};
    end
  end

  assign sram_wr_row = request_addr[8:2];
  assign sram_wr_data = request_data;

endmodule
