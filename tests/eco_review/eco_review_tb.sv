// Spare flops and revision field on the top netlist

module eco_review_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import eco_settings::*;

  localparam real CORE_PERIOD = 0.937;
  localparam real FAB_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam real SHIFT_PERIOD = 10.0;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_RUN = 4'b1000;
  localparam bit [5:0] REG_ID = 6'h05;

`include "../common/port_shell.svh"

  logic [SPARES-1:0] spare_qn;
  logic [SPARES-1:0] spare_si;
  logic [SPARES-1:0] spare_clk;

  spare_probes probes (
    .qn  (spare_qn),
    .si  (spare_si),
    .clk (spare_clk)
  );

  // Clocks: free-running in functional phases, one shift clock in scan
  bit scan_phase = 0;
  bit tck_on = 0;
  bit shift_clk = 0;

  initial forever begin
    #(CORE_PERIOD / 2.0);
    if (!scan_phase)
      core_clk = ~core_clk;
  end

  initial forever begin
    #(FAB_PERIOD / 2.0);
    if (!scan_phase)
      fab_clk = ~fab_clk;
  end

  always @(shift_clk) begin
    if (scan_phase) begin
      core_clk = shift_clk;
      fab_clk = shift_clk;
    end
  end

  initial forever begin
    #(TCK_PERIOD / 2.0);
    if (tck_on)
      jtag_tck = ~jtag_tck;
    else
      jtag_tck = 1'b0;
  end

  // Count clock edges and output changes at every spare flop
  bit counting = 0;
  int core_edges;
  int clk_edges[SPARES];
  int qn_changes[SPARES];

  always @(posedge core_clk)
    if (counting)
      core_edges++;

  for (genvar i = 0; i < SPARES; i++) begin : g_count
    always @(posedge spare_clk[i])
      if (counting)
        clk_edges[i]++;
    always @(spare_qn[i])
      if (counting)
        qn_changes[i]++;
  end

  function automatic void report(string name, bit condition, string detail);
    $display("ECO CHECK %s %s %s", name, condition ? "PASS" : "FAIL", detail);
  endfunction

  function automatic void report_spares(string name, bit [SPARES-1:0] bad, string what);
    string list = "";
    int count = 0;
    for (int i = 0; i < SPARES; i++)
      if (bad[i]) begin
        count++;
        if (count <= 8)
          list = {list, $sformatf(" %0d", i)};
      end
    report(name, count == 0, $sformatf("%0d of %0d spare flops %s%s%s", count, SPARES, what,
                                       count ? ", spares" : "", list));
  endfunction

  // Count a window of core_clk cycles, then judge clock and output of every spare
  task automatic watch(string mode, int cycles);
    bit [SPARES-1:0] unclocked;
    bit [SPARES-1:0] toggled;
    bit [SPARES-1:0] not_zero;
    core_edges = 0;
    foreach (clk_edges[i]) begin
      clk_edges[i] = 0;
      qn_changes[i] = 0;
    end
    counting = 1;
    repeat (cycles) @(posedge core_clk);
    #(CORE_PERIOD / 4.0);
    counting = 0;
    for (int i = 0; i < SPARES; i++) begin
      unclocked[i] = clk_edges[i] != core_edges;
      toggled[i] = qn_changes[i] != 0;
      not_zero[i] = spare_qn[i] !== 1'b1;
    end
    report_spares({mode, "_clocked"}, unclocked, $sformatf("miss core_clk edges (%0d edges)", core_edges));
    report_spares({mode, "_hold_zero"}, toggled | not_zero, "toggle or hold other than 0 (QN 1)");
  endtask

  // Step the TAP: drive after the falling edge, sample TDO at the rising edge
  task automatic step(bit select, bit data, output bit out);
    @(negedge jtag_tck);
    jtag_tms = select;
    jtag_tdi = data;
    @(posedge jtag_tck);
    out = jtag_tdo;
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(bit [3:0] code);
    bit out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int k = 0; k < 4; k++)
      step(k == 3, code[k], out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic shift_dr(int length, output logic [31:0] captured);
    bit out;
    captured = 'x;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int k = 0; k < length; k++) begin
      @(negedge jtag_tck);
      jtag_tms = k == length - 1;
      jtag_tdi = 1'b0;
      @(posedge jtag_tck);
      captured[k] = jtag_tdo;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  task automatic read_idcode(string name);
    logic [31:0] value;
    reset_by_tms();
    shift_dr(32, value);
    report(name, value === EXPECTED_ID, $sformatf("IDCODE reads 0x%08h, expected 0x%08h", value, EXPECTED_ID));
  endtask

  // Read a register: request after a falling edge, take the data where reg_ack is high
  task automatic reg_read(bit [5:0] address, output logic [31:0] data, output bit acknowledged);
    @(negedge fab_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    acknowledged = 0;
    data = 'x;
    for (int n = 0; n < 400 && !acknowledged; n++) begin
      @(negedge fab_clk);
      if (reg_ack === 1'b1) begin
        data = reg_rdata;
        acknowledged = 1;
      end
    end
    reg_req = 1'b0;
  endtask

  task automatic read_id(string name);
    logic [31:0] value;
    bit acknowledged;
    reg_read(REG_ID, value, acknowledged);
    report(name, acknowledged && value === EXPECTED_ID,
           $sformatf("ID reads 0x%08h (ack %0d), expected 0x%08h", value, acknowledged, EXPECTED_ID));
  endtask

  // Shift one cycle: drive after the falling edge, sample just before the rising edge
  bit [SPARES-1:0] not_following;
  bit [SPARES-1:0] ever_zero;
  bit [SPARES-1:0] ever_one;

  task automatic shift_cycle(string tag, int cycle, bit enable);
    logic [SPARES-1:0] si_before;
    #1.0;
    scan_en = enable;
    for (int k = 0; k < 64; k++)
      scan_in[k] = 1'($urandom);
    $display("SCAN IN %s %0d %h", tag, cycle, scan_in);
    #3.0;
    $display("SCAN OUT %s %0d %b", tag, cycle, scan_out);
    si_before = spare_si;
    #1.0;
    shift_clk = 1'b1;
    #1.0;
    if (enable)
      for (int i = 0; i < SPARES; i++) begin
        not_following[i] |= spare_qn[i] !== ~si_before[i];
        ever_zero[i] |= spare_qn[i] === 1'b0;
        ever_one[i] |= spare_qn[i] === 1'b1;
      end
    #4.0;
    shift_clk = 1'b0;
  endtask

  initial begin
    int unknown;
    int holding_one;

    $timeformat(-9, 1, " ns", 10);

    // Power up with every reset low; the spares have no reset
    $display("ECO STEP power-up with every reset low");
    #0.1;
    unknown = 0;
    for (int i = 0; i < SPARES; i++)
      unknown += $isunknown(spare_qn[i]);
    $display("ECO FIGURE spares_unknown_before_first_edge %0d of %0d", unknown, SPARES);
    repeat (8) @(posedge core_clk);
    watch("reset", 40);

    // Release the resets and read the revision both ways
    $display("ECO STEP functional mode");
    #0.37;
    fab_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (40) @(posedge fab_clk);
    read_id("id_functional");
    tck_on = 1;
    read_idcode("idcode_functional");
    watch("functional", 400);

    // MBIST mode through the TAP
    $display("ECO STEP MBIST mode");
    shift_ir(IR_MBIST_RUN);
    repeat (20) @(posedge fab_clk);
    report("mbist_active", fab_q0_rd_ready === 1'b0 && fab_q3_wr_ready === 1'b0,
           $sformatf("fabric ports refuse transfers (q0 rd_ready %b, q3 wr_ready %b)", fab_q0_rd_ready,
                     fab_q3_wr_ready));
    watch("mbist", MBIST_CYCLES);
    shift_ir(IR_IDCODE);
    repeat (40) @(posedge fab_clk);
    read_idcode("idcode_after_mbist");

    // Scan shift, with IDCODE read through the TAP at the same time
    $display("ECO STEP scan shift of %0d cycles", SHIFT_CYCLES);
    @(negedge core_clk);
    scan_phase = 1;
    shift_clk = 1'b0;
    core_clk = 1'b0;
    fab_clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    not_following = '0;
    ever_zero = '0;
    ever_one = '0;
    fork
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
        shift_cycle("load", cycle, 1'b1);
      read_idcode("idcode_during_shift");
    join
    report_spares("shift_follows_chain", not_following, "miss their scan input in shift");
    report_spares("shift_toggles", ~(ever_zero & ever_one), "do not take both values in shift");

    // One capture edge with scan_en low
    holding_one = 0;
    for (int i = 0; i < SPARES; i++)
      holding_one += spare_qn[i] === 1'b0;
    $display("ECO FIGURE spares_holding_1_before_capture %0d of %0d", holding_one, SPARES);
    shift_cycle("capture", 0, 1'b0);
    report_spares("capture_loads_zero", ~spare_qn, "hold other than 0 (QN 1) after capture");
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++)
      shift_cycle("unload", cycle, 1'b1);
    $display("ECO STEP scan done");

    // Back to functional mode after a reset of every domain
    #1.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_phase = 0;
    repeat (10) @(posedge fab_clk);
    #0.37;
    fab_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) @(posedge fab_clk);
    read_id("id_after_scan");
    read_idcode("idcode_after_scan");
    watch("after_scan", 100);

    $display("ECO DONE");
    $finish;
  end

  initial begin
    #2000000.0;
    $display("ECO TIMEOUT at %t", $realtime);
    $finish;
  end

endmodule
