// Store beat staging
module store_stage #(
  parameter int HOLD_LEVEL = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         st_out_valid,
  input  logic [255:0] st_out_data,
  input  logic [31:0]  st_out_mask,
  input  logic [34:0]  hdr_addr,
  input  logic [3:0]   hdr_thread,
  input  logic         hdr_slot,
  input  logic         hdr_last,

  output logic         wr_beat_valid,
  input  logic         wr_beat_ready,
  output logic [34:0]  wr_beat_addr,
  output logic [31:0]  wr_beat_mask,
  output logic [255:0] wr_beat_data,
  output logic [3:0]   wr_beat_thread,
  output logic         wr_beat_slot,
  output logic         wr_beat_last,

  output logic         beat_sent,
  output logic         stage_hold,

  input  logic         scan_en,
  input  logic         bist_sel,
  input  logic         bist0_enable,
  input  logic         bist0_write,
  input  logic [5:0]   bist0_addr,
  input  logic [255:0] bist0_wr_data,
  output logic [255:0] bist0_rd_data,
  input  logic         bist1_enable,
  input  logic         bist1_write,
  input  logic [5:0]   bist1_addr,
  input  logic [255:0] bist1_wr_data,
  output logic [255:0] bist1_rd_data
);

  typedef struct packed {
    logic        last;
    logic        slot;
    logic [3:0]  thread;
    logic [31:0] mask;
    logic [34:0] addr;
    logic [255:0] data;
  } beat_t;

  localparam int HEADER_BITS = $bits(beat_t) - 256;

  // Capture the partitions' beat and its header
  logic  in_valid;
  beat_t in_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= st_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat.data   <= st_out_data;
    in_beat.mask   <= st_out_mask;
    in_beat.addr   <= hdr_addr;
    in_beat.thread <= hdr_thread;
    in_beat.slot   <= hdr_slot;
    in_beat.last   <= hdr_last;
  end

  // Staging SRAMs
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_addr;
  logic [255:0] ram_data;
  logic [255:0] ram_header;
  beat_t        ram_beat;

  sram_1p_64x256 u_data (
    .clk          (clk),
    .enable       (ram_enable),
    .write        (ram_write),
    .addr         (ram_addr),
    .wr_data      (in_beat.data),
    .rd_data      (ram_data),
    .scan_en      (scan_en),
    .bist_sel     (bist_sel),
    .bist_enable  (bist0_enable),
    .bist_write   (bist0_write),
    .bist_addr    (bist0_addr),
    .bist_wr_data (bist0_wr_data)
  );

  sram_1p_64x256 u_header (
    .clk          (clk),
    .enable       (ram_enable),
    .write        (ram_write),
    .addr         (ram_addr),
    .wr_data      ({{(256 - HEADER_BITS){1'b0}}, in_beat[$bits(beat_t)-1:256]}),
    .rd_data      (ram_header),
    .scan_en      (scan_en),
    .bist_sel     (bist_sel),
    .bist_enable  (bist1_enable),
    .bist_write   (bist1_write),
    .bist_addr    (bist1_addr),
    .bist_wr_data (bist1_wr_data)
  );

  assign bist0_rd_data = ram_data;
  assign bist1_rd_data = ram_header;
  assign ram_beat      = {ram_header[HEADER_BITS-1:0], ram_data};

  // Output queue of two beats in flops
  beat_t      out_beat [2];
  logic [1:0] out_count;
  logic       read_pending;
  logic [5:0] write_ptr;
  logic [5:0] read_ptr;
  logic [6:0] stored;
  logic       pop;
  logic [1:0] kept;
  logic       bypass;
  logic       write;
  logic       read;
  logic [1:0] next_count;
  logic [6:0] next_stored;

  assign wr_beat_valid  = out_count != '0;
  assign wr_beat_addr   = out_beat[0].addr;
  assign wr_beat_mask   = out_beat[0].mask;
  assign wr_beat_data   = out_beat[0].data;
  assign wr_beat_thread = out_beat[0].thread;
  assign wr_beat_slot   = out_beat[0].slot;
  assign wr_beat_last   = out_beat[0].last;
  assign pop            = wr_beat_valid && wr_beat_ready;
  assign beat_sent      = pop;

  // Route the arriving beat around the SRAM only when nothing is stored,
  // and read the SRAM only in a cycle without a write. A read result lands
  // one edge later, so the read also needs a free place in the queue then.
  always_comb begin
    kept        = out_count - 2'(pop);
    bypass      = in_valid && stored == '0 && (kept + 2'(read_pending)) < 2'd2;
    write       = in_valid && !bypass;
    next_count  = kept + 2'(read_pending) + 2'(bypass);
    read        = !write && stored != '0 && next_count < 2'd2;
    next_stored = stored + 7'(write) - 7'(read);
  end

  // Hold back new beats while the staging drains with credits in hand, to
  // keep writes from displacing the drain reads. The beats already in the
  // partition pipeline arrive as the last stored beats leave, which sets
  // HOLD_LEVEL.
  assign ram_enable = write || read;
  assign ram_write  = write;
  assign ram_addr   = write ? write_ptr : read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_count    <= '0;
      read_pending <= 1'b0;
      write_ptr    <= '0;
      read_ptr     <= '0;
      stored       <= '0;
      stage_hold   <= 1'b0;
    end else begin
      out_count    <= next_count;
      read_pending <= read;
      write_ptr    <= write_ptr + 6'(write);
      read_ptr     <= read_ptr + 6'(read);
      stored       <= next_stored;
      stage_hold   <= wr_beat_ready && next_stored > 7'(HOLD_LEVEL);
    end
  end

  // Refill the queue from the kept beat, the SRAM and the bypass, in order
  always_ff @(posedge clk) begin
    if (kept == 2'd0) begin
      out_beat[0] <= read_pending ? ram_beat : in_beat;
    end else if (pop) begin
      out_beat[0] <= out_beat[1];
    end
    if (kept == 2'd0) begin
      out_beat[1] <= in_beat;
    end else if (kept == 2'd1) begin
      out_beat[1] <= read_pending ? ram_beat : in_beat;
    end
  end

endmodule
