// MBIST controller
module mbist_ctrl (
  input  logic         clk,
  input  logic         bist_rst_n,
  input  logic         mbist_mode,

  output logic         bist_sel,
  output logic         mbist_done,
  output logic [35:0]  mbist_fail,

  output logic         quad_bist_start,
  input  logic [3:0]   quad_bist_done,
  input  logic [31:0]  quad_bist_fail,

  output logic         tracker_bist_wr_en,
  output logic [6:0]   tracker_bist_wr_addr,
  output logic [63:0]  tracker_bist_wr_data,
  output logic [63:0]  tracker_bist_wr_mask,
  output logic         tracker_bist_rd_en,
  output logic [6:0]   tracker_bist_rd_addr,
  input  logic [63:0]  tracker_bist_rd_data,

  output logic         queue_bist_enable,
  output logic         queue_bist_write,
  output logic [7:0]   queue_bist_addr,
  output logic [127:0] queue_bist_wr_data,
  input  logic [127:0] queue_bist_rd_data,

  output logic         stage0_bist_enable,
  output logic         stage0_bist_write,
  output logic [5:0]   stage0_bist_addr,
  output logic [255:0] stage0_bist_wr_data,
  input  logic [255:0] stage0_bist_rd_data,

  output logic         stage1_bist_enable,
  output logic         stage1_bist_write,
  output logic [5:0]   stage1_bist_addr,
  output logic [255:0] stage1_bist_wr_data,
  input  logic [255:0] stage1_bist_rd_data
);

  localparam int SOURCES = 8;

  logic [3:0]         mode_history;
  logic               start;
  logic               running;
  logic [SOURCES-1:0] armed;
  logic [SOURCES-1:0] source_done;
  logic               all_done;

  logic tracker_done;
  logic tracker_fail;
  logic queue_done;
  logic queue_fail;
  logic queue_wr_en;
  logic queue_rd_en;
  logic stage0_done;
  logic stage0_fail;
  logic stage0_wr_en;
  logic stage0_rd_en;
  logic stage1_done;
  logic stage1_fail;
  logic stage1_wr_en;
  logic stage1_rd_en;

  assign bist_sel = mbist_mode;

  // Start a few cycles after the mode rises, once the functional reset holds
  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      mode_history <= '0;
      start <= 1'b0;
    end else begin
      mode_history <= {mode_history[2:0], mbist_mode};
      start <= mode_history[2] && !mode_history[3];
    end
  end

  assign quad_bist_start = start;

  // Run the engines of the top's SRAMs
  march_engine #(.ADDR_BITS(7), .DATA_BITS(64), .MASK_TEST(1'b0)) u_tracker (
    .clk     (clk),
    .rst_n   (bist_rst_n),
    .start   (start),
    .done    (tracker_done),
    .fail    (tracker_fail),
    .wr_en   (tracker_bist_wr_en),
    .wr_addr (tracker_bist_wr_addr),
    .wr_data (tracker_bist_wr_data),
    .wr_mask (tracker_bist_wr_mask),
    .rd_en   (tracker_bist_rd_en),
    .rd_addr (tracker_bist_rd_addr),
    .rd_data (tracker_bist_rd_data)
  );

  march_engine #(.ADDR_BITS(8), .DATA_BITS(128), .MASK_TEST(1'b0)) u_queue (
    .clk     (clk),
    .rst_n   (bist_rst_n),
    .start   (start),
    .done    (queue_done),
    .fail    (queue_fail),
    .wr_en   (queue_wr_en),
    .wr_addr (queue_bist_addr),
    .wr_data (queue_bist_wr_data),
    .wr_mask (),
    .rd_en   (queue_rd_en),
    .rd_addr (),
    .rd_data (queue_bist_rd_data)
  );

  assign queue_bist_enable = queue_wr_en || queue_rd_en;
  assign queue_bist_write = queue_wr_en;

  march_engine #(.ADDR_BITS(6), .DATA_BITS(256), .MASK_TEST(1'b0)) u_stage0 (
    .clk     (clk),
    .rst_n   (bist_rst_n),
    .start   (start),
    .done    (stage0_done),
    .fail    (stage0_fail),
    .wr_en   (stage0_wr_en),
    .wr_addr (stage0_bist_addr),
    .wr_data (stage0_bist_wr_data),
    .wr_mask (),
    .rd_en   (stage0_rd_en),
    .rd_addr (),
    .rd_data (stage0_bist_rd_data)
  );

  assign stage0_bist_enable = stage0_wr_en || stage0_rd_en;
  assign stage0_bist_write = stage0_wr_en;

  march_engine #(.ADDR_BITS(6), .DATA_BITS(256), .MASK_TEST(1'b0)) u_stage1 (
    .clk     (clk),
    .rst_n   (bist_rst_n),
    .start   (start),
    .done    (stage1_done),
    .fail    (stage1_fail),
    .wr_en   (stage1_wr_en),
    .wr_addr (stage1_bist_addr),
    .wr_data (stage1_bist_wr_data),
    .wr_mask (),
    .rd_en   (stage1_rd_en),
    .rd_addr (),
    .rd_data (stage1_bist_rd_data)
  );

  assign stage1_bist_enable = stage1_wr_en || stage1_rd_en;
  assign stage1_bist_write = stage1_wr_en;

  // Collect the results. A done is counted only after it has been seen low
  // since the start, because the partitions return theirs several cycles
  // late and would show the last run's result first.
  assign source_done = {stage1_done, stage0_done, queue_done, tracker_done, quad_bist_done};
  assign all_done = &(armed & source_done);

  always_ff @(posedge clk) begin
    if (!bist_rst_n) begin
      running <= 1'b0;
      armed <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (start) begin
      running <= 1'b1;
      armed <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
    end else if (running) begin
      armed <= armed | ~source_done;
      if (!mbist_mode) begin
        running <= 1'b0;
      end else if (all_done) begin
        running <= 1'b0;
        mbist_done <= 1'b1;
        mbist_fail <= {stage1_fail, stage0_fail, queue_fail, tracker_fail, quad_bist_fail};
      end
    end
  end

endmodule
