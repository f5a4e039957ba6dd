// Fabric read port of the load buffer
module fab_rd_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_synced_n,
  input  logic         test_mode,
  input  logic         stop,
  input  logic         bist_sel,
  output logic         fab_rd_ready,
  input  logic         fab_rd_en,
  input  logic [8:0]   fab_rd_addr,
  output logic         fab_rd_valid,
  output logic [63:0]  fab_rd_data,
  output logic [3:0]   sram_rd_en,
  output logic [6:0]   sram_rd_row,
  input  logic [63:0]  sram_rd_data [4]
);

  logic        accepting;
  logic        request;
  logic [8:0]  request_addr;
  logic        reading;
  logic [1:0]  reading_sram;
  logic [63:0] selected;
  logic [63:0] gated;

  // Refuse reads in reset and while stopped for MBIST mode, as the write
  // port does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else begin
      accepting <= !stop;
    end
  end

  assign fab_rd_ready = accepting && (rst_synced_n || test_mode);

  // Register the accepted read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      reading <= 1'b0;
    end else begin
      request <= fab_rd_en && fab_rd_ready;
      reading <= request;
    end
  end

  always_ff @(posedge clk) begin
    request_addr <= fab_rd_addr;
    reading_sram <= request_addr[1:0];
  end

  // Read the addressed SRAM only
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sram_rd_en[j] = request && request_addr[1:0] == 2'(j);
    end
  end

  assign sram_rd_row = request_addr[8:2];

  // Hold the load SRAM data away from the output register while the SRAMs
  // run on core_clk. Timing constraints rely on this gate.
  always_comb begin : mbist_read_gate
    selected = sram_rd_data[reading_sram];
    gated = bist_sel ? 64'h0 : selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rd_valid <= 1'b0;
      fab_rd_data <= 64'h0;
    end else begin
      fab_rd_valid <= reading;
      fab_rd_data <= reading ? gated : 64'h0;
    end
  end

endmodule
