// Four-state reset check of the top level

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.937;
  localparam real FAB_PERIOD = 2.5;
  localparam int TOP_CONTROLS = 17;
  localparam int QUAD_CONTROLS = 10;

  localparam real STOPPED_SPAN = 5.0;

  // Hold each reset for 8 fab_clk cycles with the clocks running. That is
  // more than the four cycles of every clock that the interface asks for, and
  // it covers the partitions' second synchronizers.
  localparam real RESET_HOLD = 8 * FAB_PERIOD;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;

  // Every input but test_mode and scan_en starts unknown. A port in reset
  // must ignore its inputs, and known idle inputs would let the simulator
  // flush a flop that lacks its reset while the synchronizers are unknown.
  logic         noc_rd_credit = 1'bx;
  logic         noc_wr_credit = 1'bx;
  logic         noc_rsp_valid = 1'bx;
  logic [6:0]   noc_rsp_tag = 'x;
  logic [255:0] noc_rsp_data = 'x;
  logic         reg_req = 1'bx;
  logic         reg_write = 1'bx;
  logic [5:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic [3:0]   fab_rd_en = 'x;
  logic [8:0]   fab_rd_addr [4] = '{default: 'x};
  logic [3:0]   fab_wr_en = 'x;
  logic [8:0]   fab_wr_addr [4] = '{default: 'x};
  logic [63:0]  fab_wr_data [4] = '{default: 'x};
  logic [7:0]   fab_wr_mask [4] = '{default: 'x};
  logic         jtag_tms = 1'bx;
  logic         jtag_tdi = 1'bx;

  wire [63:0]  scan_out;
  wire         noc_rd_valid;
  wire [34:0]  noc_rd_addr;
  wire [6:0]   noc_rd_tag;
  wire         noc_wr_valid;
  wire [34:0]  noc_wr_addr;
  wire [31:0]  noc_wr_mask;
  wire [255:0] noc_wr_data;
  wire         noc_rsp_credit;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [3:0]   fab_rd_ready;
  wire [3:0]   fab_rd_valid;
  wire [63:0]  fab_rd_data [4];
  wire [3:0]   fab_wr_ready;
  wire         jtag_tdo;

  blackcap_mdc dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .jtag_tck        (jtag_tck),
    .core_rst_n      (core_rst_n),
    .noc_rst_n       (noc_rst_n),
    .fab_rst_n       (fab_rst_n),
    .jtag_trst_n     (jtag_trst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (64'h0),
    .scan_out        (scan_out),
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
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .fab_q0_rd_ready (fab_rd_ready[0]),
    .fab_q0_rd_en    (fab_rd_en[0]),
    .fab_q0_rd_addr  (fab_rd_addr[0]),
    .fab_q0_rd_valid (fab_rd_valid[0]),
    .fab_q0_rd_data  (fab_rd_data[0]),
    .fab_q0_wr_ready (fab_wr_ready[0]),
    .fab_q0_wr_en    (fab_wr_en[0]),
    .fab_q0_wr_addr  (fab_wr_addr[0]),
    .fab_q0_wr_data  (fab_wr_data[0]),
    .fab_q0_wr_mask  (fab_wr_mask[0]),
    .fab_q1_rd_ready (fab_rd_ready[1]),
    .fab_q1_rd_en    (fab_rd_en[1]),
    .fab_q1_rd_addr  (fab_rd_addr[1]),
    .fab_q1_rd_valid (fab_rd_valid[1]),
    .fab_q1_rd_data  (fab_rd_data[1]),
    .fab_q1_wr_ready (fab_wr_ready[1]),
    .fab_q1_wr_en    (fab_wr_en[1]),
    .fab_q1_wr_addr  (fab_wr_addr[1]),
    .fab_q1_wr_data  (fab_wr_data[1]),
    .fab_q1_wr_mask  (fab_wr_mask[1]),
    .fab_q2_rd_ready (fab_rd_ready[2]),
    .fab_q2_rd_en    (fab_rd_en[2]),
    .fab_q2_rd_addr  (fab_rd_addr[2]),
    .fab_q2_rd_valid (fab_rd_valid[2]),
    .fab_q2_rd_data  (fab_rd_data[2]),
    .fab_q2_wr_ready (fab_wr_ready[2]),
    .fab_q2_wr_en    (fab_wr_en[2]),
    .fab_q2_wr_addr  (fab_wr_addr[2]),
    .fab_q2_wr_data  (fab_wr_data[2]),
    .fab_q2_wr_mask  (fab_wr_mask[2]),
    .fab_q3_rd_ready (fab_rd_ready[3]),
    .fab_q3_rd_en    (fab_rd_en[3]),
    .fab_q3_rd_addr  (fab_rd_addr[3]),
    .fab_q3_rd_valid (fab_rd_valid[3]),
    .fab_q3_rd_data  (fab_rd_data[3]),
    .fab_q3_wr_ready (fab_wr_ready[3]),
    .fab_q3_wr_en    (fab_wr_en[3]),
    .fab_q3_wr_addr  (fab_wr_addr[3]),
    .fab_q3_wr_data  (fab_wr_data[3]),
    .fab_q3_wr_mask  (fab_wr_mask[3]),
    .jtag_tms        (jtag_tms),
    .jtag_tdi        (jtag_tdi),
    .jtag_tdo        (jtag_tdo)
  );

  // Run core_clk and fab_clk while clocks_run is set, TCK stays stopped
  bit clocks_run = 1'b0;

  always begin
    wait (clocks_run);
    #(CORE_PERIOD / 2.0) core_clk = 1'b1;
    #(CORE_PERIOD / 2.0) core_clk = 1'b0;
  end

  always begin
    wait (clocks_run);
    #(FAB_PERIOD / 2.0) fab_clk = 1'b1;
    #(FAB_PERIOD / 2.0) fab_clk = 1'b0;
  end

  // Let both clocks finish their cycle and stop low, then move off their grid
  task automatic stop_clocks();
    clocks_run = 1'b0;
    #(FAB_PERIOD + 0.31);
  endtask

  // Gather the control outputs
  localparam int CONTROLS = TOP_CONTROLS + 4 * QUAD_CONTROLS;

  wire [TOP_CONTROLS-1:0] top_controls = {
    noc_rd_valid, noc_wr_valid, noc_rsp_credit, reg_ack, fab_rd_ready, fab_rd_valid, fab_wr_ready,
    jtag_tdo
  };

  string top_names [TOP_CONTROLS] = '{
    "noc_rd_valid", "noc_wr_valid", "noc_rsp_credit", "reg_ack",
    "fab_q3_rd_ready", "fab_q2_rd_ready", "fab_q1_rd_ready", "fab_q0_rd_ready",
    "fab_q3_rd_valid", "fab_q2_rd_valid", "fab_q1_rd_valid", "fab_q0_rd_valid",
    "fab_q3_wr_ready", "fab_q2_wr_ready", "fab_q1_wr_ready", "fab_q0_wr_ready",
    "jtag_tdo"
  };

  // Partition outputs are probed in place, each quadrant as one vector
  wire [QUAD_CONTROLS-1:0] quad_controls [4];

  assign quad_controls[0] = {dut.u_quad0.st_out_valid, dut.u_quad0.bist_done, dut.u_quad0.bist_fail};
  assign quad_controls[1] = {dut.u_quad1.st_out_valid, dut.u_quad1.bist_done, dut.u_quad1.bist_fail};
  assign quad_controls[2] = {dut.u_quad2.st_out_valid, dut.u_quad2.bist_done, dut.u_quad2.bist_fail};
  assign quad_controls[3] = {dut.u_quad3.st_out_valid, dut.u_quad3.bist_done, dut.u_quad3.bist_fail};

  string quad_names [QUAD_CONTROLS] = '{
    "st_out_valid", "bist_done", "bist_fail[7]", "bist_fail[6]", "bist_fail[5]", "bist_fail[4]",
    "bist_fail[3]", "bist_fail[2]", "bist_fail[1]", "bist_fail[0]"
  };

  function automatic logic control_value(int k);
    if (k < TOP_CONTROLS)
      return top_controls[TOP_CONTROLS - 1 - k];
    k -= TOP_CONTROLS;
    return quad_controls[k / QUAD_CONTROLS][QUAD_CONTROLS - 1 - k % QUAD_CONTROLS];
  endfunction

  function automatic string control_name(int k);
    if (k < TOP_CONTROLS)
      return top_names[k];
    k -= TOP_CONTROLS;
    return $sformatf("u_quad%0d.%s", k / QUAD_CONTROLS, quad_names[k % QUAD_CONTROLS]);
  endfunction

  // Group the outputs by the reset that their flops see after the
  // synchronizers. Every group resets synchronously on core_clk or fab_clk,
  // except the TAP, which clears jtag_tdo without a clock.
  localparam int CORE = 0;
  localparam int LINK = 1;
  localparam int REGISTER = 2;
  localparam int QUAD_FABRIC = 3;
  localparam int QUAD_CORE = 7;
  localparam int QUAD_BIST = 11;
  localparam int TAP = 15;
  localparam int GROUPS = 16;
  localparam bit [GROUPS-1:0] ON_FAB_CLK = 16'h007c;

  wire [GROUPS-1:0] group_reset_n = {
    jtag_trst_n,
    dut.u_quad3.bist_rst_sync_n, dut.u_quad2.bist_rst_sync_n,
    dut.u_quad1.bist_rst_sync_n, dut.u_quad0.bist_rst_sync_n,
    dut.u_quad3.core_rst_sync_n, dut.u_quad2.core_rst_sync_n,
    dut.u_quad1.core_rst_sync_n, dut.u_quad0.core_rst_sync_n,
    dut.u_quad3.fab_rst_sync_n, dut.u_quad2.fab_rst_sync_n,
    dut.u_quad1.fab_rst_sync_n, dut.u_quad0.fab_rst_sync_n,
    dut.fab_func_rst_n, dut.link_rst_n, dut.core_func_rst_n
  };

  function automatic int group_of(int k);
    if (k < 2)
      return CORE;
    if (k == 2)
      return LINK;
    if (k == 3)
      return REGISTER;
    if (k < 16)
      return QUAD_FABRIC + 3 - (k - 4) % 4;
    if (k == 16)
      return TAP;
    k -= TOP_CONTROLS;
    return (k % QUAD_CONTROLS == 0 ? QUAD_CORE : QUAD_BIST) + k / QUAD_CONTROLS;
  endfunction

  // Note the first rising edge at which each group's flops sample their
  // reset low. The reset nets are read before that edge's flop updates.
  bit in_reset [GROUPS];
  realtime in_reset_at [GROUPS];

  function automatic void note_reset(bit fabric);
    for (int g = 0; g < GROUPS; g++)
      if (g != TAP && ON_FAB_CLK[g] == fabric && group_reset_n[g] === 1'b0 && !in_reset[g]) begin
        in_reset[g] = 1'b1;
        in_reset_at[g] = $realtime;
      end
  endfunction

  always @(posedge core_clk) note_reset(1'b0);
  always @(posedge fab_clk) note_reset(1'b1);

  int passed;
  int failed;

  // Judge an output always, only where its reset acts without a clock, or
  // from the first edge that samples its reset
  typedef enum {JUDGE_ALL, JUDGE_ASYNC, JUDGE_AFTER_RESET} judging_t;

  // Sample every control output each 100 ps over a window and report each one once
  task automatic watch(string phase, realtime span, judging_t judging);
    realtime first_unknown [int];
    realtime first_unknown_in_reset [int];
    realtime finish;
    int group;
    int skipped;
    for (int g = 0; g < GROUPS; g++) begin
      in_reset[g] = g == TAP && jtag_trst_n === 1'b0;
      in_reset_at[g] = $realtime;
    end
    finish = $realtime + span;
    while ($realtime < finish) begin
      #0.1;
      for (int k = 0; k < CONTROLS; k++)
        if ($isunknown(control_value(k))) begin
          group = group_of(k);
          if (!first_unknown.exists(k))
            first_unknown[k] = $realtime;
          if (in_reset[group] && $realtime > in_reset_at[group] && !first_unknown_in_reset.exists(k))
            first_unknown_in_reset[k] = $realtime;
        end
    end
    skipped = 0;
    for (int k = 0; k < CONTROLS; k++) begin
      group = group_of(k);
      if (judging == JUDGE_ALL)
        judge(phase, k, first_unknown, "");
      else if (!in_reset[group] && judging == JUDGE_ASYNC)
        skipped++;
      else if (!in_reset[group])
        judge(phase, k, first_unknown, "");
      else
        judge(phase, k, first_unknown_in_reset,
              $sformatf(", its flops in reset from %0.1f ns", in_reset_at[group]));
    end
    if (skipped > 0)
      $display("XCHECK NOTE %s: %0d outputs with a synchronous reset not judged before a clock edge",
               phase, skipped);
  endtask

  function automatic void judge(string phase, int k, realtime first_unknown [int], string since);
    if (first_unknown.exists(k)) begin
      failed++;
      $display("XCHECK FAIL %s: %s unknown at %0.1f ns%s", phase, control_name(k), first_unknown[k], since);
    end
    else
      passed++;
  endfunction

  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // Do one register access and give the read data. A missing acknowledge
  // counts as a failure, since an unknown state can also hang a port.
  task automatic register_access(string phase, bit write, bit [5:0] address, bit [31:0] data,
                                 output logic [31:0] result);
    int waited;
    @(posedge fab_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    result = 'x;
    while (waited < 200) begin
      @(posedge fab_clk);
      #0.2;
      waited++;
      if (reg_ack === 1'b1) begin
        result = reg_rdata;
        break;
      end
    end
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    if (waited < 200)
      passed++;
    else begin
      failed++;
      $display("XCHECK FAIL %s: register 0x%02h not acknowledged", phase, address);
    end
  endtask

  // Read and write one word of every quadrant, the buffers hold unknown data
  task automatic fabric_access();
    @(posedge fab_clk);
    #0.2;
    for (int q = 0; q < 4; q++) begin
      fab_rd_en[q] = 1'b1;
      fab_rd_addr[q] = 9'(5 * q + 1);
      fab_wr_en[q] = 1'b1;
      fab_wr_addr[q] = 9'(7 * q + 2);
      fab_wr_data[q] = {32'h600d_0000 + 32'(q), 32'hf00d_cafe};
      fab_wr_mask[q] = 8'h3c;
    end
    wait_fab(2);
    #0.2;
    fab_rd_en = '0;
    fab_wr_en = '0;
    for (int q = 0; q < 4; q++) begin
      fab_rd_addr[q] = 'x;
      fab_wr_addr[q] = 'x;
      fab_wr_data[q] = 'x;
      fab_wr_mask[q] = 'x;
    end
  endtask

  // Send a response for a tag that is not in flight; the tracker entry was never written
  task automatic stray_response(bit [6:0] tag);
    @(posedge core_clk);
    #0.1;
    noc_rsp_valid = 1'b1;
    noc_rsp_tag = tag;
    @(posedge core_clk);
    #0.1;
    noc_rsp_valid = 1'b0;
    noc_rsp_tag = 'x;
  endtask

  // Exercise every port once with known controls
  task automatic exercise(string phase);
    logic [31:0] value;
    register_access(phase, 1'b0, 6'h05, '0, value);
    $display("XCHECK NOTE %s: ID reads 0x%08h", phase, value);
    register_access(phase, 1'b1, 6'h00, 32'h1234_5678, value);
    register_access(phase, 1'b0, 6'h06, '0, value);
    $display("XCHECK NOTE %s: LINK_STATUS reads 0x%08h", phase, value);
    fabric_access();
    stray_response(7'd19);
    register_access(phase, 1'b0, 6'h06, '0, value);
    $display("XCHECK NOTE %s: LINK_STATUS after a stray response reads 0x%08h", phase, value);
  endtask

  // Drive the inputs of the ports that a reset holds, unknown or idle
  function automatic void port_inputs(string reset, logic value);
    if (reset == "noc_rst_n" || reset == "all") begin
      noc_rd_credit = value;
      noc_wr_credit = value;
      noc_rsp_valid = value;
    end
    if (reset == "fab_rst_n" || reset == "all") begin
      reg_req = value;
      fab_rd_en = {4{value}};
      fab_wr_en = {4{value}};
    end
    if (reset == "jtag_trst_n" || reset == "all") begin
      jtag_tms = value === 1'b0 ? 1'b1 : value;
      jtag_tdi = value;
    end
  endfunction

  task automatic set_reset(string name, logic value);
    case (name)
      "core_rst_n": core_rst_n = value;
      "noc_rst_n": noc_rst_n = value;
      "fab_rst_n": fab_rst_n = value;
      default: jtag_trst_n = value;
    endcase
  endtask

  // Assert one reset alone with the clocks stopped, start them, then release
  task automatic reset_alone(string name);
    stop_clocks();
    $display("XCHECK STEP %s asserted alone, clocks stopped", name);
    set_reset(name, 1'b0);
    port_inputs(name, 1'bx);
    watch({name, " held, clocks stopped"}, STOPPED_SPAN, JUDGE_ALL);

    $display("XCHECK STEP %s held, clocks started", name);
    clocks_run = 1'b1;
    watch({name, " held, clocks running"}, RESET_HOLD, JUDGE_AFTER_RESET);
    port_inputs(name, 1'b0);
    watch({name, " held, idle inputs"}, 4 * FAB_PERIOD, JUDGE_ALL);

    set_reset(name, 1'b1);
    $display("XCHECK STEP %s released", name);
    watch({name, " released"}, 100.0, JUDGE_ALL);
    exercise({name, " released"});
    watch({name, " after traffic"}, 40.0, JUDGE_ALL);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    passed = 0;
    failed = 0;

    // Power-up: every reset low together, no clock edge yet
    $display("XCHECK STEP power-up, all resets low, clocks stopped");
    watch("power-up, clocks stopped", STOPPED_SPAN, JUDGE_ASYNC);

    $display("XCHECK STEP power-up, clocks started, resets still low");
    clocks_run = 1'b1;
    watch("power-up, clocks running", RESET_HOLD, JUDGE_AFTER_RESET);

    // Make the inputs idle before the release
    port_inputs("all", 1'b0);
    watch("power-up idle inputs", 4 * FAB_PERIOD, JUDGE_ALL);
    #0.37;
    fab_rst_n = 1'b1;
    #0.53;
    noc_rst_n = 1'b1;
    #0.21;
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    $display("XCHECK STEP power-up released");
    watch("power-up released", 60.0, JUDGE_ALL);
    exercise("power-up released");
    watch("power-up after traffic", 40.0, JUDGE_ALL);

    reset_alone("core_rst_n");
    reset_alone("noc_rst_n");
    reset_alone("fab_rst_n");
    reset_alone("jtag_trst_n");

    $display("XCHECK DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000;
    $display("XCHECK TIMEOUT");
    $finish;
  end

endmodule
