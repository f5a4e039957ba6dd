// Blackcap-MDC top level
module blackcap_mdc
  import mdc_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         jtag_tck,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,
  input  logic         fab_rst_n,
  input  logic         jtag_trst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out,

  output logic         noc_rd_valid,
  output logic [34:0]  noc_rd_addr,
  output logic [6:0]   noc_rd_tag,
  input  logic         noc_rd_credit,
  output logic         noc_wr_valid,
  output logic [34:0]  noc_wr_addr,
  output logic [31:0]  noc_wr_mask,
  output logic [255:0] noc_wr_data,
  input  logic         noc_wr_credit,
  input  logic         noc_rsp_valid,
  input  logic [6:0]   noc_rsp_tag,
  input  logic [255:0] noc_rsp_data,
  output logic         noc_rsp_credit,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         fab_q0_rd_ready,
  input  logic         fab_q0_rd_en,
  input  logic [8:0]   fab_q0_rd_addr,
  output logic         fab_q0_rd_valid,
  output logic [63:0]  fab_q0_rd_data,
  output logic         fab_q0_wr_ready,
  input  logic         fab_q0_wr_en,
  input  logic [8:0]   fab_q0_wr_addr,
  input  logic [63:0]  fab_q0_wr_data,
  input  logic [7:0]   fab_q0_wr_mask,

  output logic         fab_q1_rd_ready,
  input  logic         fab_q1_rd_en,
  input  logic [8:0]   fab_q1_rd_addr,
  output logic         fab_q1_rd_valid,
  output logic [63:0]  fab_q1_rd_data,
  output logic         fab_q1_wr_ready,
  input  logic         fab_q1_wr_en,
  input  logic [8:0]   fab_q1_wr_addr,
  input  logic [63:0]  fab_q1_wr_data,
  input  logic [7:0]   fab_q1_wr_mask,

  output logic         fab_q2_rd_ready,
  input  logic         fab_q2_rd_en,
  input  logic [8:0]   fab_q2_rd_addr,
  output logic         fab_q2_rd_valid,
  output logic [63:0]  fab_q2_rd_data,
  output logic         fab_q2_wr_ready,
  input  logic         fab_q2_wr_en,
  input  logic [8:0]   fab_q2_wr_addr,
  input  logic [63:0]  fab_q2_wr_data,
  input  logic [7:0]   fab_q2_wr_mask,

  output logic         fab_q3_rd_ready,
  input  logic         fab_q3_rd_en,
  input  logic [8:0]   fab_q3_rd_addr,
  output logic         fab_q3_rd_valid,
  output logic [63:0]  fab_q3_rd_data,
  output logic         fab_q3_wr_ready,
  input  logic         fab_q3_wr_en,
  input  logic [8:0]   fab_q3_wr_addr,
  input  logic [63:0]  fab_q3_wr_data,
  input  logic [7:0]   fab_q3_wr_mask,

  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo
);

  // Reset and mode synchronizers
  logic core_port_rst_n;
  logic link_rst_n;
  logic fab_port_rst_n;
  logic mbist_mode;
  logic mbist_core;
  logic mbist_fab;
  logic bist_rst_n;
  logic core_func_rst_n;
  logic fab_func_rst_n;
  logic core_ready_core;
  logic core_ready_fab;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_port_rst_n),
    .synced_n  ()
  );

  reset_sync u_link_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (noc_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n),
    .synced_n  ()
  );

  reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_in_n  (fab_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fab_port_rst_n),
    .synced_n  ()
  );

  sync_cell u_mbist_core_sync (
    .clk      (core_clk),
    .data_in  (mbist_mode),
    .data_out (mbist_core)
  );

  sync_cell u_mbist_fab_sync (
    .clk      (fab_clk),
    .data_in  (mbist_mode),
    .data_out (mbist_fab)
  );

  // Combine the functional resets
  // The link reset also resets the core, and MBIST mode holds both the core
  // and the fabric logic in reset. The BIST results use a reset without the
  // MBIST term, so that they survive leaving the mode.
  assign bist_rst_n = core_port_rst_n & link_rst_n;
  assign core_func_rst_n = bist_rst_n & ~mbist_core;
  assign fab_func_rst_n = fab_port_rst_n & ~mbist_fab;

  // Tell the fabric side that the core is ready
  always_ff @(posedge core_clk) begin
    core_ready_core <= core_func_rst_n;
  end

  sync_cell u_core_ready_sync (
    .clk      (fab_clk),
    .data_in  (core_ready_core),
    .data_out (core_ready_fab)
  );

  // Network port
  logic         rd_credit_ok;
  logic         wr_credit_ok;
  logic [127:0] tags_in_flight;
  logic         rd_send;
  logic [34:0]  rd_send_addr;
  logic [6:0]   rd_send_tag;
  logic         wr_send;
  logic [34:0]  wr_send_addr;
  logic [31:0]  wr_send_mask;
  logic [255:0] wr_send_data;
  logic         rsp_valid;
  logic [6:0]   rsp_tag;
  logic [255:0] rsp_data;
  logic         link_error;
  logic         link_clear;
  logic [7:0]   reads_in_flight;

  noc_port u_noc_port (
    .clk             (core_clk),
    .rst_n           (core_func_rst_n),
    .link_rst_n      (link_rst_n),
    .noc_rd_valid    (noc_rd_valid),
    .noc_rd_addr     (noc_rd_addr),
    .noc_rd_tag      (noc_rd_tag),
    .noc_rd_credit   (noc_rd_credit),
    .noc_wr_valid    (noc_wr_valid),
    .noc_wr_addr     (noc_wr_addr),
    .noc_wr_mask     (noc_wr_mask),
    .noc_wr_data     (noc_wr_data),
    .noc_wr_credit   (noc_wr_credit),
    .noc_rsp_valid   (noc_rsp_valid),
    .noc_rsp_tag     (noc_rsp_tag),
    .noc_rsp_data    (noc_rsp_data),
    .noc_rsp_credit  (noc_rsp_credit),
    .rd_credit_ok    (rd_credit_ok),
    .wr_credit_ok    (wr_credit_ok),
    .tags_in_flight  (tags_in_flight),
    .rd_send         (rd_send),
    .rd_send_addr    (rd_send_addr),
    .rd_send_tag     (rd_send_tag),
    .wr_send         (wr_send),
    .wr_send_addr    (wr_send_addr),
    .wr_send_mask    (wr_send_mask),
    .wr_send_data    (wr_send_data),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_data        (rsp_data),
    .link_error      (link_error),
    .link_clear      (link_clear),
    .reads_in_flight (reads_in_flight)
  );

  // Transaction tracker and response steering
  logic         tag_valid;
  logic [6:0]   tag;
  logic         alloc_valid;
  logic [6:0]   alloc_tag;
  entry_t       alloc_entry;
  logic         ld_issued_valid;
  logic [3:0]   ld_issued_thread;
  logic         ld_issued_slot;
  logic         lookup_en;
  logic [6:0]   lookup_tag;
  entry_t       lookup_entry;
  logic         retire_valid;
  logic [3:0]   retire_thread;
  logic         retire_slot;
  logic         ld_done_valid;
  logic [3:0]   ld_done_thread;
  logic         ld_done_slot;

  logic         bist_sel;
  logic         tracker_bist_wr_en;
  logic [6:0]   tracker_bist_wr_addr;
  logic [63:0]  tracker_bist_wr_data;
  logic [63:0]  tracker_bist_wr_mask;
  logic         tracker_bist_rd_en;
  logic [6:0]   tracker_bist_rd_addr;
  logic [63:0]  tracker_bist_rd_data;

  txn_tracker u_txn_tracker (
    .clk              (core_clk),
    .rst_n            (core_func_rst_n),
    .scan_en          (scan_en),
    .tags_in_flight   (tags_in_flight),
    .tag_valid        (tag_valid),
    .tag              (tag),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_entry      (alloc_entry),
    .ld_issued_valid  (ld_issued_valid),
    .ld_issued_thread (ld_issued_thread),
    .ld_issued_slot   (ld_issued_slot),
    .lookup_en        (lookup_en),
    .lookup_tag       (lookup_tag),
    .lookup_entry     (lookup_entry),
    .retire_valid     (retire_valid),
    .retire_thread    (retire_thread),
    .retire_slot      (retire_slot),
    .ld_done_valid    (ld_done_valid),
    .ld_done_thread   (ld_done_thread),
    .ld_done_slot     (ld_done_slot),
    .bist_sel         (bist_sel),
    .bist_wr_en       (tracker_bist_wr_en),
    .bist_wr_addr     (tracker_bist_wr_addr),
    .bist_wr_data     (tracker_bist_wr_data),
    .bist_wr_mask     (tracker_bist_wr_mask),
    .bist_rd_en       (tracker_bist_rd_en),
    .bist_rd_addr     (tracker_bist_rd_addr),
    .bist_rd_data     (tracker_bist_rd_data)
  );

  logic [3:0]   ld_valid;
  logic [255:0] ld_data;
  logic [11:0]  ld_buf_start;
  logic [4:0]   ld_src_start;
  logic [5:0]   ld_length;
  logic [2:0]   ld_row_log2;
  logic [2:0]   ld_stride_log2;

  rsp_steer u_rsp_steer (
    .clk            (core_clk),
    .rst_n          (core_func_rst_n),
    .rsp_valid      (rsp_valid),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .lookup_en      (lookup_en),
    .lookup_tag     (lookup_tag),
    .lookup_entry   (lookup_entry),
    .retire_valid   (retire_valid),
    .retire_thread  (retire_thread),
    .retire_slot    (retire_slot),
    .ld_valid       (ld_valid),
    .ld_data        (ld_data),
    .ld_buf_start   (ld_buf_start),
    .ld_src_start   (ld_src_start),
    .ld_length      (ld_length),
    .ld_row_log2    (ld_row_log2),
    .ld_stride_log2 (ld_stride_log2)
  );

  // Thread sequencer
  logic         push_valid;
  logic         push_ready;
  desc_t        push_desc;
  logic [3:0]   status_thread;
  logic [12:0]  status_value;
  logic         ld_desc_valid;
  logic         ld_desc_ready;
  desc_t        ld_desc;
  logic         st_desc_valid;
  logic         st_desc_ready;
  desc_t        st_desc;
  logic         st_issued_valid;
  logic [3:0]   st_issued_thread;
  logic         st_issued_slot;
  logic         st_done_valid;
  logic [3:0]   st_done_thread;
  logic         st_done_slot;

  logic         queue_bist_enable;
  logic         queue_bist_write;
  logic [7:0]   queue_bist_addr;
  logic [127:0] queue_bist_wr_data;
  logic [127:0] queue_bist_rd_data;

  thread_seq u_thread_seq (
    .clk              (core_clk),
    .rst_n            (core_func_rst_n),
    .scan_en          (scan_en),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_desc        (push_desc),
    .status_thread    (status_thread),
    .status_value     (status_value),
    .ld_desc_valid    (ld_desc_valid),
    .ld_desc_ready    (ld_desc_ready),
    .ld_desc          (ld_desc),
    .ld_issued_valid  (ld_issued_valid),
    .ld_issued_thread (ld_issued_thread),
    .ld_issued_slot   (ld_issued_slot),
    .ld_done_valid    (ld_done_valid),
    .ld_done_thread   (ld_done_thread),
    .ld_done_slot     (ld_done_slot),
    .st_desc_valid    (st_desc_valid),
    .st_desc_ready    (st_desc_ready),
    .st_desc          (st_desc),
    .st_issued_valid  (st_issued_valid),
    .st_issued_thread (st_issued_thread),
    .st_issued_slot   (st_issued_slot),
    .st_done_valid    (st_done_valid),
    .st_done_thread   (st_done_thread),
    .st_done_slot     (st_done_slot),
    .bist_sel         (bist_sel),
    .bist_enable      (queue_bist_enable),
    .bist_write       (queue_bist_write),
    .bist_addr        (queue_bist_addr),
    .bist_wr_data     (queue_bist_wr_data),
    .bist_rd_data     (queue_bist_rd_data)
  );

  // Load address generator and request beat
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic [34:0]  rd_req_addr;
  entry_t       rd_req_entry;
  logic         wr_beat_valid;
  logic         wr_beat_ready;
  logic [34:0]  wr_beat_addr;
  logic [31:0]  wr_beat_mask;
  logic [255:0] wr_beat_data;
  logic [3:0]   wr_beat_thread;
  logic         wr_beat_slot;
  logic         wr_beat_last;

  agu_load u_agu_load (
    .clk              (core_clk),
    .rst_n            (core_func_rst_n),
    .ld_desc_valid    (ld_desc_valid),
    .ld_desc_ready    (ld_desc_ready),
    .ld_desc          (ld_desc),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_req_entry     (rd_req_entry),
    .ld_issued_valid  (ld_issued_valid),
    .ld_issued_thread (ld_issued_thread),
    .ld_issued_slot   (ld_issued_slot)
  );

  req_arb u_req_arb (
    .clk            (core_clk),
    .rst_n          (core_func_rst_n),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_entry   (rd_req_entry),
    .tag_valid      (tag_valid),
    .tag            (tag),
    .alloc_valid    (alloc_valid),
    .alloc_tag      (alloc_tag),
    .alloc_entry    (alloc_entry),
    .wr_beat_valid  (wr_beat_valid),
    .wr_beat_ready  (wr_beat_ready),
    .wr_beat_addr   (wr_beat_addr),
    .wr_beat_mask   (wr_beat_mask),
    .wr_beat_data   (wr_beat_data),
    .wr_beat_thread (wr_beat_thread),
    .wr_beat_slot   (wr_beat_slot),
    .wr_beat_last   (wr_beat_last),
    .rd_credit_ok   (rd_credit_ok),
    .wr_credit_ok   (wr_credit_ok),
    .rd_send        (rd_send),
    .rd_send_addr   (rd_send_addr),
    .rd_send_tag    (rd_send_tag),
    .wr_send        (wr_send),
    .wr_send_addr   (wr_send_addr),
    .wr_send_mask   (wr_send_mask),
    .wr_send_data   (wr_send_data),
    .st_done_valid  (st_done_valid),
    .st_done_thread (st_done_thread),
    .st_done_slot   (st_done_slot)
  );

  // Store address generator and staging
  logic [3:0]   st_cmd_valid;
  logic         st_cmd_read;
  logic [6:0]   st_cmd_row;
  logic         st_cmd_emit;
  logic [5:0]   st_cmd_src_start;
  logic [4:0]   st_cmd_dst_start;
  logic [5:0]   st_cmd_length;
  logic [2:0]   st_cmd_row_log2;
  logic [2:0]   st_cmd_stride_log2;
  logic         beat_sent;
  logic         stage_hold;
  logic [34:0]  hdr_addr;
  logic [3:0]   hdr_thread;
  logic         hdr_slot;
  logic         hdr_last;
  logic [3:0]   quad_st_out_valid;
  logic [255:0] quad_st_out_data [4];
  logic [31:0]  quad_st_out_mask [4];
  logic         st_out_valid;
  logic [255:0] st_out_data;
  logic [31:0]  st_out_mask;

  logic         stage0_bist_enable;
  logic         stage0_bist_write;
  logic [5:0]   stage0_bist_addr;
  logic [255:0] stage0_bist_wr_data;
  logic [255:0] stage0_bist_rd_data;
  logic         stage1_bist_enable;
  logic         stage1_bist_write;
  logic [5:0]   stage1_bist_addr;
  logic [255:0] stage1_bist_wr_data;
  logic [255:0] stage1_bist_rd_data;

  agu_store u_agu_store (
    .clk                (core_clk),
    .rst_n              (core_func_rst_n),
    .st_desc_valid      (st_desc_valid),
    .st_desc_ready      (st_desc_ready),
    .st_desc            (st_desc),
    .st_cmd_valid       (st_cmd_valid),
    .st_cmd_read        (st_cmd_read),
    .st_cmd_row         (st_cmd_row),
    .st_cmd_emit        (st_cmd_emit),
    .st_cmd_src_start   (st_cmd_src_start),
    .st_cmd_dst_start   (st_cmd_dst_start),
    .st_cmd_length      (st_cmd_length),
    .st_cmd_row_log2    (st_cmd_row_log2),
    .st_cmd_stride_log2 (st_cmd_stride_log2),
    .st_issued_valid    (st_issued_valid),
    .st_issued_thread   (st_issued_thread),
    .st_issued_slot     (st_issued_slot),
    .beat_sent          (beat_sent),
    .stage_hold         (stage_hold),
    .hdr_addr           (hdr_addr),
    .hdr_thread         (hdr_thread),
    .hdr_slot           (hdr_slot),
    .hdr_last           (hdr_last)
  );

  // Merge the store beats of the quadrants
  // A quadrant drives zeros when its beat is not valid, so an OR merges them.
  always_comb begin
    st_out_valid = |quad_st_out_valid;
    st_out_data = '0;
    st_out_mask = '0;
    for (int q = 0; q < 4; q++) begin
      st_out_data = st_out_data | quad_st_out_data[q];
      st_out_mask = st_out_mask | quad_st_out_mask[q];
    end
  end

  store_stage u_store_stage (
    .clk            (core_clk),
    .rst_n          (core_func_rst_n),
    .scan_en        (scan_en),
    .st_out_valid   (st_out_valid),
    .st_out_data    (st_out_data),
    .st_out_mask    (st_out_mask),
    .hdr_addr       (hdr_addr),
    .hdr_thread     (hdr_thread),
    .hdr_slot       (hdr_slot),
    .hdr_last       (hdr_last),
    .wr_beat_valid  (wr_beat_valid),
    .wr_beat_ready  (wr_beat_ready),
    .wr_beat_addr   (wr_beat_addr),
    .wr_beat_mask   (wr_beat_mask),
    .wr_beat_data   (wr_beat_data),
    .wr_beat_thread (wr_beat_thread),
    .wr_beat_slot   (wr_beat_slot),
    .wr_beat_last   (wr_beat_last),
    .beat_sent      (beat_sent),
    .stage_hold     (stage_hold),
    .bist_sel       (bist_sel),
    .bist0_enable   (stage0_bist_enable),
    .bist0_write    (stage0_bist_write),
    .bist0_addr     (stage0_bist_addr),
    .bist0_wr_data  (stage0_bist_wr_data),
    .bist0_rd_data  (stage0_bist_rd_data),
    .bist1_enable   (stage1_bist_enable),
    .bist1_write    (stage1_bist_write),
    .bist1_addr     (stage1_bist_addr),
    .bist1_wr_data  (stage1_bist_wr_data),
    .bist1_rd_data  (stage1_bist_rd_data)
  );

  // Revision field, one tie pair a bit
  logic [REVISION_BITS-1:0] revision;

  for (genvar index = 0; index < REVISION_BITS; index++) begin : g_revision
    revision_tie #(
      .VALUE (IDCODE_VALUE[REVISION_LSB + index])
    ) u_tie (
      .value (revision[index])
    );
  end

  // Register port
  reg_port u_reg_port (
    .fab_clk         (fab_clk),
    .fab_rst_n       (fab_func_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_func_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_ready      (core_ready_fab),
    .mbist_active    (mbist_fab),
    .revision        (revision),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_desc       (push_desc),
    .status_thread   (status_thread),
    .status_value    (status_value),
    .link_error      (link_error),
    .reads_in_flight (reads_in_flight),
    .link_clear      (link_clear)
  );

  // MBIST controller and TAP
  logic         mbist_done;
  logic [35:0]  mbist_fail;
  logic         quad_bist_start;
  logic [3:0]   quad_bist_done;
  logic [31:0]  quad_bist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk                  (core_clk),
    .bist_rst_n           (bist_rst_n),
    .mbist_mode           (mbist_core),
    .bist_sel             (bist_sel),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail),
    .quad_bist_start      (quad_bist_start),
    .quad_bist_done       (quad_bist_done),
    .quad_bist_fail       (quad_bist_fail),
    .tracker_bist_wr_en   (tracker_bist_wr_en),
    .tracker_bist_wr_addr (tracker_bist_wr_addr),
    .tracker_bist_wr_data (tracker_bist_wr_data),
    .tracker_bist_wr_mask (tracker_bist_wr_mask),
    .tracker_bist_rd_en   (tracker_bist_rd_en),
    .tracker_bist_rd_addr (tracker_bist_rd_addr),
    .tracker_bist_rd_data (tracker_bist_rd_data),
    .queue_bist_enable    (queue_bist_enable),
    .queue_bist_write     (queue_bist_write),
    .queue_bist_addr      (queue_bist_addr),
    .queue_bist_wr_data   (queue_bist_wr_data),
    .queue_bist_rd_data   (queue_bist_rd_data),
    .stage0_bist_enable   (stage0_bist_enable),
    .stage0_bist_write    (stage0_bist_write),
    .stage0_bist_addr     (stage0_bist_addr),
    .stage0_bist_wr_data  (stage0_bist_wr_data),
    .stage0_bist_rd_data  (stage0_bist_rd_data),
    .stage1_bist_enable   (stage1_bist_enable),
    .stage1_bist_write    (stage1_bist_write),
    .stage1_bist_addr     (stage1_bist_addr),
    .stage1_bist_wr_data  (stage1_bist_wr_data),
    .stage1_bist_rd_data  (stage1_bist_rd_data)
  );

  tap_ctrl u_tap_ctrl (
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .revision    (revision),
    .mbist_mode  (mbist_mode),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Quadrant partitions
  mdc_quadrant u_quad0 (
    .core_clk           (core_clk),
    .fab_clk            (fab_clk),
    .core_rst_n         (core_func_rst_n),
    .fab_rst_n          (fab_func_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[8:0]),
    .scan_out           (scan_out[8:0]),
    .bist_rst_n         (bist_rst_n),
    .bist_mode          (mbist_mode),
    .bist_start         (quad_bist_start),
    .bist_done          (quad_bist_done[0]),
    .bist_fail          (quad_bist_fail[7:0]),
    .ld_valid           (ld_valid[0]),
    .ld_data            (ld_data),
    .ld_buf_start       (ld_buf_start),
    .ld_src_start       (ld_src_start),
    .ld_length          (ld_length),
    .ld_row_log2        (ld_row_log2),
    .ld_stride_log2     (ld_stride_log2),
    .st_cmd_valid       (st_cmd_valid[0]),
    .st_cmd_read        (st_cmd_read),
    .st_cmd_row         (st_cmd_row),
    .st_cmd_emit        (st_cmd_emit),
    .st_cmd_src_start   (st_cmd_src_start),
    .st_cmd_dst_start   (st_cmd_dst_start),
    .st_cmd_length      (st_cmd_length),
    .st_cmd_row_log2    (st_cmd_row_log2),
    .st_cmd_stride_log2 (st_cmd_stride_log2),
    .st_out_valid       (quad_st_out_valid[0]),
    .st_out_data        (quad_st_out_data[0]),
    .st_out_mask        (quad_st_out_mask[0]),
    .fab_rd_ready       (fab_q0_rd_ready),
    .fab_rd_en          (fab_q0_rd_en),
    .fab_rd_addr        (fab_q0_rd_addr),
    .fab_rd_valid       (fab_q0_rd_valid),
    .fab_rd_data        (fab_q0_rd_data),
    .fab_wr_ready       (fab_q0_wr_ready),
    .fab_wr_en          (fab_q0_wr_en),
    .fab_wr_addr        (fab_q0_wr_addr),
    .fab_wr_data        (fab_q0_wr_data),
    .fab_wr_mask        (fab_q0_wr_mask)
  );

  mdc_quadrant u_quad1 (
    .core_clk           (core_clk),
    .fab_clk            (fab_clk),
    .core_rst_n         (core_func_rst_n),
    .fab_rst_n          (fab_func_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[17:9]),
    .scan_out           (scan_out[17:9]),
    .bist_rst_n         (bist_rst_n),
    .bist_mode          (mbist_mode),
    .bist_start         (quad_bist_start),
    .bist_done          (quad_bist_done[1]),
    .bist_fail          (quad_bist_fail[15:8]),
    .ld_valid           (ld_valid[1]),
    .ld_data            (ld_data),
    .ld_buf_start       (ld_buf_start),
    .ld_src_start       (ld_src_start),
    .ld_length          (ld_length),
    .ld_row_log2        (ld_row_log2),
    .ld_stride_log2     (ld_stride_log2),
    .st_cmd_valid       (st_cmd_valid[1]),
    .st_cmd_read        (st_cmd_read),
    .st_cmd_row         (st_cmd_row),
    .st_cmd_emit        (st_cmd_emit),
    .st_cmd_src_start   (st_cmd_src_start),
    .st_cmd_dst_start   (st_cmd_dst_start),
    .st_cmd_length      (st_cmd_length),
    .st_cmd_row_log2    (st_cmd_row_log2),
    .st_cmd_stride_log2 (st_cmd_stride_log2),
    .st_out_valid       (quad_st_out_valid[1]),
    .st_out_data        (quad_st_out_data[1]),
    .st_out_mask        (quad_st_out_mask[1]),
    .fab_rd_ready       (fab_q1_rd_ready),
    .fab_rd_en          (fab_q1_rd_en),
    .fab_rd_addr        (fab_q1_rd_addr),
    .fab_rd_valid       (fab_q1_rd_valid),
    .fab_rd_data        (fab_q1_rd_data),
    .fab_wr_ready       (fab_q1_wr_ready),
    .fab_wr_en          (fab_q1_wr_en),
    .fab_wr_addr        (fab_q1_wr_addr),
    .fab_wr_data        (fab_q1_wr_data),
    .fab_wr_mask        (fab_q1_wr_mask)
  );

  mdc_quadrant u_quad2 (
    .core_clk           (core_clk),
    .fab_clk            (fab_clk),
    .core_rst_n         (core_func_rst_n),
    .fab_rst_n          (fab_func_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[26:18]),
    .scan_out           (scan_out[26:18]),
    .bist_rst_n         (bist_rst_n),
    .bist_mode          (mbist_mode),
    .bist_start         (quad_bist_start),
    .bist_done          (quad_bist_done[2]),
    .bist_fail          (quad_bist_fail[23:16]),
    .ld_valid           (ld_valid[2]),
    .ld_data            (ld_data),
    .ld_buf_start       (ld_buf_start),
    .ld_src_start       (ld_src_start),
    .ld_length          (ld_length),
    .ld_row_log2        (ld_row_log2),
    .ld_stride_log2     (ld_stride_log2),
    .st_cmd_valid       (st_cmd_valid[2]),
    .st_cmd_read        (st_cmd_read),
    .st_cmd_row         (st_cmd_row),
    .st_cmd_emit        (st_cmd_emit),
    .st_cmd_src_start   (st_cmd_src_start),
    .st_cmd_dst_start   (st_cmd_dst_start),
    .st_cmd_length      (st_cmd_length),
    .st_cmd_row_log2    (st_cmd_row_log2),
    .st_cmd_stride_log2 (st_cmd_stride_log2),
    .st_out_valid       (quad_st_out_valid[2]),
    .st_out_data        (quad_st_out_data[2]),
    .st_out_mask        (quad_st_out_mask[2]),
    .fab_rd_ready       (fab_q2_rd_ready),
    .fab_rd_en          (fab_q2_rd_en),
    .fab_rd_addr        (fab_q2_rd_addr),
    .fab_rd_valid       (fab_q2_rd_valid),
    .fab_rd_data        (fab_q2_rd_data),
    .fab_wr_ready       (fab_q2_wr_ready),
    .fab_wr_en          (fab_q2_wr_en),
    .fab_wr_addr        (fab_q2_wr_addr),
    .fab_wr_data        (fab_q2_wr_data),
    .fab_wr_mask        (fab_q2_wr_mask)
  );

  mdc_quadrant u_quad3 (
    .core_clk           (core_clk),
    .fab_clk            (fab_clk),
    .core_rst_n         (core_func_rst_n),
    .fab_rst_n          (fab_func_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[35:27]),
    .scan_out           (scan_out[35:27]),
    .bist_rst_n         (bist_rst_n),
    .bist_mode          (mbist_mode),
    .bist_start         (quad_bist_start),
    .bist_done          (quad_bist_done[3]),
    .bist_fail          (quad_bist_fail[31:24]),
    .ld_valid           (ld_valid[3]),
    .ld_data            (ld_data),
    .ld_buf_start       (ld_buf_start),
    .ld_src_start       (ld_src_start),
    .ld_length          (ld_length),
    .ld_row_log2        (ld_row_log2),
    .ld_stride_log2     (ld_stride_log2),
    .st_cmd_valid       (st_cmd_valid[3]),
    .st_cmd_read        (st_cmd_read),
    .st_cmd_row         (st_cmd_row),
    .st_cmd_emit        (st_cmd_emit),
    .st_cmd_src_start   (st_cmd_src_start),
    .st_cmd_dst_start   (st_cmd_dst_start),
    .st_cmd_length      (st_cmd_length),
    .st_cmd_row_log2    (st_cmd_row_log2),
    .st_cmd_stride_log2 (st_cmd_stride_log2),
    .st_out_valid       (quad_st_out_valid[3]),
    .st_out_data        (quad_st_out_data[3]),
    .st_out_mask        (quad_st_out_mask[3]),
    .fab_rd_ready       (fab_q3_rd_ready),
    .fab_rd_en          (fab_q3_rd_en),
    .fab_rd_addr        (fab_q3_rd_addr),
    .fab_rd_valid       (fab_q3_rd_valid),
    .fab_rd_data        (fab_q3_rd_data),
    .fab_wr_ready       (fab_q3_wr_ready),
    .fab_wr_en          (fab_q3_wr_en),
    .fab_wr_addr        (fab_q3_wr_addr),
    .fab_wr_data        (fab_q3_wr_data),
    .fab_wr_mask        (fab_q3_wr_mask)
  );

  // Chains of the top's own flops are stitched in the placed database
  assign scan_out[63:36] = '0;

endmodule
