// Four-state reset check of the top level

module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.937;
  localparam real FAB_PERIOD = 2.5;
  localparam int TOP_CONTROLS = 17;
  localparam int QUAD_CONTROLS = 10;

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

  // Run the clocks from time 0, TCK stays stopped
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  // Gather the control outputs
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

  int passed;
  int failed;

  // Sample every control output each 100 ps over a window and report each one once
  task automatic watch(string phase, realtime span);
    realtime first_unknown [string];
    realtime finish;
    string name;
    finish = $realtime + span;
    while ($realtime < finish) begin
      #0.1;
      for (int k = 0; k < TOP_CONTROLS; k++)
        if ($isunknown(top_controls[TOP_CONTROLS - 1 - k]) && !first_unknown.exists(top_names[k]))
          first_unknown[top_names[k]] = $realtime;
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < QUAD_CONTROLS; k++) begin
          name = $sformatf("u_quad%0d.%s", q, quad_names[k]);
          if ($isunknown(quad_controls[q][QUAD_CONTROLS - 1 - k]) && !first_unknown.exists(name))
            first_unknown[name] = $realtime;
        end
    end
    for (int k = 0; k < TOP_CONTROLS; k++)
      judge(phase, top_names[k], first_unknown);
    for (int q = 0; q < 4; q++)
      for (int k = 0; k < QUAD_CONTROLS; k++)
        judge(phase, $sformatf("u_quad%0d.%s", q, quad_names[k]), first_unknown);
  endtask

  function automatic void judge(string phase, string name, realtime first_unknown [string]);
    if (first_unknown.exists(name)) begin
      failed++;
      $display("XCHECK FAIL %s: %s unknown at %0.1f ns", phase, name, first_unknown[name]);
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

  // Assert one reset alone between clock edges, watch it act and watch the release
  task automatic reset_alone(string name, realtime hold, realtime settle);
    $display("XCHECK STEP %s asserted alone", name);
    #0.31;
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "noc_rst_n": noc_rst_n = 1'b0;
      "fab_rst_n": fab_rst_n = 1'b0;
      default: jtag_trst_n = 1'b0;
    endcase
    port_inputs(name, 1'bx);
    #(settle);
    watch({name, " held"}, hold);
    port_inputs(name, 1'b0);
    watch({name, " held, idle inputs"}, 4 * FAB_PERIOD);
    case (name)
      "core_rst_n": core_rst_n = 1'b1;
      "noc_rst_n": noc_rst_n = 1'b1;
      "fab_rst_n": fab_rst_n = 1'b1;
      default: jtag_trst_n = 1'b1;
    endcase
    $display("XCHECK STEP %s released", name);
    watch({name, " released"}, 100.0);
    exercise({name, " released"});
    watch({name, " after traffic"}, 40.0);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    passed = 0;
    failed = 0;

    // Power-up: every reset low together. The resets have acted after the
    // synchronizers and one more edge, so 6 fab_clk cycles is ample.
    $display("XCHECK STEP power-up, all resets low, TCK stopped");
    wait_fab(6);
    watch("power-up held", 10 * FAB_PERIOD);

    // Make the inputs idle before the release
    port_inputs("all", 1'b0);
    watch("power-up idle inputs", 4 * FAB_PERIOD);
    #0.37;
    fab_rst_n = 1'b1;
    #0.53;
    noc_rst_n = 1'b1;
    #0.21;
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    $display("XCHECK STEP power-up released");
    watch("power-up released", 60.0);
    exercise("power-up released");
    watch("power-up after traffic", 40.0);

    // Every reset alone, each held for more than four cycles of its clocks
    reset_alone("core_rst_n", 8 * CORE_PERIOD, 6 * CORE_PERIOD);
    reset_alone("noc_rst_n", 4 * FAB_PERIOD, 6 * FAB_PERIOD);
    reset_alone("fab_rst_n", 8 * FAB_PERIOD, 6 * FAB_PERIOD);
    reset_alone("jtag_trst_n", 20.0, 0.5);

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
