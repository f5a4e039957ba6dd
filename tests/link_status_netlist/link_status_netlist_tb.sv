// LINK_STATUS clear on the top netlist

module link_status_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint CORE_HIGH_PS = 469;
  localparam longint CORE_LOW_PS = 468;
  localparam longint CORE_PERIOD_PS = CORE_HIGH_PS + CORE_LOW_PS;
  localparam longint FAB_PERIOD_PS = 2500;
  localparam real TCK_PERIOD = 20.0;

  localparam bit [5:0] REG_ID = 6'h05;
  localparam bit [5:0] REG_LINK_STATUS = 6'h06;
  localparam bit [5:0] REG_THREAD_STATUS = 6'h10;
  localparam bit [31:0] ID_VALUE = 32'h6D444301;

  localparam int RESPONSE_CREDITS = 4;
  localparam int REQUEST_CREDITS = 8;
  localparam bit [6:0] BAD_TAG = 7'h2A;
  localparam int ACK_LIMIT = 400;
  localparam int IDLE_CYCLES = 10;

  // The fabric side raises its core request at the fab_clk edge after the
  // one that samples reg_req. Two core_clk edges then pass it through the
  // synchronizer, the core serves it in the next cycle and clears the bit at
  // the edge that ends that cycle. Each write is started at a phase that puts
  // the first core_clk edge 200 to 500 ps after the request edge, so that no
  // crossing samples on a coinciding edge and the clear edge stays 126 ps or
  // more ahead of the next fab_clk edge.
  localparam int SYNC_STAGES = 2;
  localparam longint PHASE_MIN_PS = 200;
  localparam longint PHASE_MAX_PS = 500;
  localparam int ACK_SYNC_EDGES = 3;
  localparam int FIRST_OFFSET = -4;
  localparam int LAST_OFFSET = 3;

`include "../common/port_shell.svh"

  int passed;
  int failed;
  int response_credits = RESPONSE_CREDITS;
  int request_beats;
  bit watching = 0;
  bit tck_on = 0;

  // Run core_clk at exactly 937 ps, first rising edge at 468 ps
  initial forever begin
    #(CORE_LOW_PS / 1000.0);
    core_clk = 1'b1;
    #(CORE_HIGH_PS / 1000.0);
    core_clk = 1'b0;
  end

  always #(FAB_PERIOD_PS / 2000.0) fab_clk = ~fab_clk;

  initial begin
    wait (tck_on);
    forever begin
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
    end
  end

  // Give edge numbers and times, counting the first rising edge as 1
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic int core_edges_by(longint time_ps);
    return time_ps < CORE_LOW_PS ? 0 : int'((time_ps - CORE_LOW_PS) / CORE_PERIOD_PS) + 1;
  endfunction

  function automatic longint core_edge_time(int edge_number);
    return CORE_LOW_PS + longint'(edge_number - 1) * CORE_PERIOD_PS;
  endfunction

  function automatic int fab_edges_by(longint time_ps);
    return time_ps < FAB_PERIOD_PS / 2 ? 0 : int'((time_ps - FAB_PERIOD_PS / 2) / FAB_PERIOD_PS) + 1;
  endfunction

  function automatic void check(bit condition, string name, string message);
    if (condition) begin
      passed++;
      $display("LINK PASS %s %s", name, message);
    end
    else begin
      failed++;
      $display("LINK FAIL %s %s", name, message);
    end
  endfunction

  // Track response credits and request beats
  always @(negedge core_clk) begin
    if (noc_rsp_credit === 1'b1)
      response_credits++;
    if (watching && (noc_rd_valid !== 1'b0 || noc_wr_valid !== 1'b0))
      request_beats++;
  end

  // Start an access at this falling edge of fab_clk and wait for reg_ack
  task automatic access(bit write, bit [5:0] address, bit [31:0] data, output logic [31:0] read_data,
                        output int ack_edge);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    read_data = 'x;
    ack_edge = -1;
    for (int n = 0; n < ACK_LIMIT && ack_edge < 0; n++) begin
      @(negedge fab_clk);
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        ack_edge = fab_edges_by(now_ps());
      end
    end
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_wdata = '0;
    repeat (IDLE_CYCLES) @(negedge fab_clk);
  endtask

  task automatic reg_read(bit [5:0] address, output logic [31:0] data);
    int ack_edge;
    @(negedge fab_clk);
    access(1'b0, address, '0, data, ack_edge);
    if (ack_edge < 0)
      check(0, "read-ack", $sformatf("no reg_ack within %0d fab_clk cycles for a read of 0x%02h", ACK_LIMIT,
                                     address));
  endtask

  task automatic read_link_status(output logic [31:0] value);
    reg_read(REG_LINK_STATUS, value);
    $display("LINK STEP LINK_STATUS reads 0x%08h at %t", value, $realtime);
  endtask

  // Drive one response beat that core_clk edge capture_edge samples, and
  // check its credit in the cycle after
  task automatic send_response(bit [6:0] tag, int capture_edge);
    longint start_ps;
    start_ps = core_edge_time(capture_edge - 1) + CORE_HIGH_PS;
    if (start_ps <= now_ps() || response_credits == 0) begin
      check(0, "response-placed", $sformatf("cannot send a response for edge %0d (credits %0d)", capture_edge,
                                            response_credits));
      return;
    end
    #((start_ps - now_ps()) / 1000.0);
    response_credits--;
    noc_rsp_valid = 1'b1;
    noc_rsp_tag = tag;
    noc_rsp_data = {8{32'hA5C3_0000 | 32'(capture_edge)}};
    #(CORE_PERIOD_PS / 1000.0);
    noc_rsp_valid = 1'b0;
    noc_rsp_tag = '0;
    noc_rsp_data = '0;
    check(noc_rsp_credit === 1'b1, "credit-return",
          $sformatf("noc_rsp_credit %b in the cycle after core edge %0d", noc_rsp_credit, capture_edge));
  endtask

  task automatic send_bad_response();
    int capture_edge;
    @(negedge core_clk);
    capture_edge = core_edges_by(now_ps()) + 2;
    send_response(BAD_TAG, capture_edge);
    repeat (4) @(negedge core_clk);
  endtask

  // Write LINK_STATUS and check the acknowledge edge. With meet set, a
  // bad-tag response is captured offset core cycles after the first edge of
  // the clear cycle.
  task automatic write_link_status(string name, bit [31:0] data, bit meet, int offset);
    longint request_ps;
    int sample_edge;
    int clear_edge;
    int expected_ack;
    int ack_edge;
    logic [31:0] unused;

    // Find a fab_clk phase clear of the core_clk edges
    forever begin
      @(negedge fab_clk);
      request_ps = now_ps() + FAB_PERIOD_PS / 2 + FAB_PERIOD_PS;
      sample_edge = core_edges_by(request_ps) + 1;
      if (core_edge_time(sample_edge) - request_ps inside {[PHASE_MIN_PS : PHASE_MAX_PS]})
        break;
    end
    clear_edge = sample_edge + SYNC_STAGES;
    expected_ack = fab_edges_by(core_edge_time(clear_edge)) + ACK_SYNC_EDGES;
    $display("LINK STEP write 0x%08h to LINK_STATUS at %t: request at %0d ps, clear at core edge %0d (%0d ps)%s",
             data, $realtime, request_ps, clear_edge, core_edge_time(clear_edge),
             meet ? $sformatf(", response captured at core edge %0d", clear_edge - 1 + offset) : "");

    // Run the write and the response side by side
    fork
      access(1'b1, REG_LINK_STATUS, data, unused, ack_edge);
      if (meet)
        send_response(BAD_TAG, clear_edge - 1 + offset);
    join
    check(ack_edge == expected_ack, {name, "-ack"},
          $sformatf("reg_ack raised at fab_clk edge %0d, expected %0d (%0d after the core edge of the clear)",
                    ack_edge, expected_ack, ACK_SYNC_EDGES));
  endtask

  // Step the TAP: drive after the falling edge, sample TDO at the rising edge
  task automatic step(bit select, bit data, output bit out);
    @(negedge jtag_tck);
    jtag_tms = select;
    jtag_tdi = data;
    @(posedge jtag_tck);
    out = jtag_tdo;
  endtask

  task automatic read_idcode(output logic [31:0] value);
    bit out;
    repeat (5) step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int k = 0; k < 32; k++) begin
      @(negedge jtag_tck);
      jtag_tms = k == 31;
      jtag_tdi = 1'b0;
      @(posedge jtag_tck);
      value[k] = jtag_tdo;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  initial begin
    logic [31:0] value;
    string pattern;
    string expected;
    string name;

    $timeformat(-9, 3, " ns", 12);
    passed = 0;
    failed = 0;

    // Power up with every reset low, then release them
    $display("LINK STEP power-up with every reset low");
    repeat (10) @(posedge fab_clk);
    #0.37;
    fab_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (40) @(posedge fab_clk);
    watching = 1;
    check(reg_ack === 1'b0 && noc_rsp_credit === 1'b0 && noc_rd_valid === 1'b0 && noc_wr_valid === 1'b0,
          "reset-ports", $sformatf("reg_ack %b noc_rsp_credit %b noc_rd_valid %b noc_wr_valid %b", reg_ack,
                                   noc_rsp_credit, noc_rd_valid, noc_wr_valid));

    // Bring the link up with request credits, one pulse a cycle
    $display("LINK STEP link up: %0d read and %0d write credits, %0d response credits held", REQUEST_CREDITS,
             REQUEST_CREDITS, RESPONSE_CREDITS);
    repeat (REQUEST_CREDITS) begin
      @(negedge core_clk);
      noc_rd_credit = 1'b1;
      noc_wr_credit = 1'b1;
    end
    @(negedge core_clk);
    noc_rd_credit = 1'b0;
    noc_wr_credit = 1'b0;
    read_link_status(value);
    check(value === 32'h0, "link-status-reset", $sformatf("LINK_STATUS 0x%08h after reset", value));

    // Set the bit with a response for a tag that is not in flight
    $display("LINK STEP response with tag 0x%02h, which is not in flight", BAD_TAG);
    send_bad_response();
    read_link_status(value);
    check(value === 32'h1, "bad-tag-sets", $sformatf("LINK_STATUS 0x%08h after the response, expected 0x00000001",
                                                     value));

    // Clear it with a write of 1
    write_link_status("write-one", 32'h1, 1'b0, 0);
    read_link_status(value);
    check(value === 32'h0, "write-one-clears", $sformatf("LINK_STATUS 0x%08h after writing 1, expected 0x00000000",
                                                         value));

    // Set it again and write 0, which must leave it set
    send_bad_response();
    read_link_status(value);
    check(value === 32'h1, "bad-tag-sets-again", $sformatf("LINK_STATUS 0x%08h after the response", value));
    write_link_status("write-zero", 32'h0, 1'b0, 0);
    read_link_status(value);
    check(value === 32'h1, "write-zero-keeps", $sformatf("LINK_STATUS 0x%08h after writing 0, expected 0x00000001",
                                                         value));

    // Sweep a bad-tag response across the clear cycle. Captured before it,
    // the bit is cleared after being set; captured in it or later, it stays set.
    pattern = "";
    expected = "";
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
      bit expect_set;
      expect_set = offset >= 0;
      name = offset < 0 ? $sformatf("meet-minus%0d", -offset) : $sformatf("meet-plus%0d", offset);
      write_link_status(name, 32'h1, 1'b1, offset);
      read_link_status(value);
      pattern = {pattern, value === 32'h1 ? "S" : value === 32'h0 ? "c" : "?"};
      expected = {expected, expect_set ? "S" : "c"};
      check(value === 32'(expect_set), name,
            $sformatf("response captured %0d core cycles from the clear cycle: LINK_STATUS 0x%08h, expected %s",
                      offset, value, expect_set ? "set" : "cleared"));
    end
    check(pattern == expected, "meet-pattern",
          $sformatf("offsets %0d to %0d give %s, expected %s (c cleared, S set)", FIRST_OFFSET, LAST_OFFSET,
                    pattern, expected));

    // Read the identity both ways
    reg_read(REG_ID, value);
    check(value === ID_VALUE, "id", $sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
    tck_on = 1;
    read_idcode(value);
    check(value === ID_VALUE, "idcode", $sformatf("IDCODE reads 0x%08h, expected 0x%08h", value, ID_VALUE));

    // Check that no LINK_STATUS write became a descriptor
    reg_read(REG_THREAD_STATUS, value);
    check(value === 32'h0 && request_beats == 0, "no-descriptor",
          $sformatf("THREAD_STATUS 0 reads 0x%08h, %0d request beats left the port", value, request_beats));
    repeat (8) @(negedge core_clk);
    check(response_credits == RESPONSE_CREDITS, "credits-home",
          $sformatf("router stop holds %0d of %0d response credits", response_credits, RESPONSE_CREDITS));

    $display("LINK DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #100000.0;
    $display("LINK TIMEOUT at %t", $realtime);
    $finish;
  end

endmodule
