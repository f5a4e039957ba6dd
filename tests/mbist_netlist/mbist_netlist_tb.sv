// MBIST through the TAP on the netlists

module mbist_netlist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.937;
  localparam real FAB_PERIOD = 2.5;
  localparam real TCK_PERIOD = 20.0;
  localparam int LIMIT_CYCLES = 20000;
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_MBIST_RUN = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [31:0] ID_VALUE = 32'h6D444301;

`include "../common/port_shell.svh"

  bit tck_on = 0;
  realtime update_ir_time;
  realtime capture_dr_time;
  int passed;
  int failed;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;

  initial begin
    wait (tck_on);
    forever begin
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
    end
  end

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
      $display("MBIST PASS %s", message);
    end
    else begin
      failed++;
      $display("MBIST FAIL %s", message);
    end
  endfunction

  // Step the TAP: drive TMS and TDI after the falling edge, sample TDO at the rising edge
  task automatic step(bit select, bit data, output bit out, input bit capture_dr = 0, input bit update_ir = 0);
    @(negedge jtag_tck);
    jtag_tms = select;
    jtag_tdi = data;
    if (update_ir)
      update_ir_time = $realtime;
    @(posedge jtag_tck);
    out = jtag_tdo;
    if (capture_dr)
      capture_dr_time = $realtime;
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Load an instruction from Run-Test/Idle and give the captured value
  task automatic shift_ir(bit [3:0] code, output bit [3:0] captured);
    bit out;
    step(1'b1, 1'b0, out);
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out);
    for (int k = 0; k < 4; k++) begin
      step(k == 3, code[k], out);
      captured[k] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out, 0, 1);
  endtask

  // Shift a data register from Run-Test/Idle, least significant bit first
  task automatic shift_dr(int length, output bit [63:0] captured);
    bit out;
    captured = '0;
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
    step(1'b0, 1'b0, out, 1);
    for (int k = 0; k < length; k++) begin
      step(k == length - 1, 1'b0, out);
      captured[k] = out;
    end
    step(1'b1, 1'b0, out);
    step(1'b0, 1'b0, out);
  endtask

  // Run MBIST and capture its status at about probe core_clk cycles after
  // Update-IR of MBIST_RUN. Give the cycles to the Capture-DR.
  task automatic attempt(int probe, output int cycles, output bit [63:0] result);
    bit [3:0] captured;
    realtime start;
    realtime tap_time;
    int reported;
    shift_ir(IR_MBIST_RUN, captured);
    start = update_ir_time;
    check(captured == IR_IDCODE, $sformatf("Capture-IR gives %b", captured));
    tap_time = 14 * TCK_PERIOD;
    reported = 0;
    while ($realtime - start < probe * CORE_PERIOD - tap_time) begin
      @(posedge core_clk);
      if (int'(($realtime - start) / CORE_PERIOD) >= reported + 5000) begin
        reported += 5000;
        $display("MBIST STEP %0d core_clk cycles into MBIST at %t", reported, $realtime);
      end
    end
    shift_ir(IR_MBIST_STATUS, captured);
    shift_dr(37, result);
    cycles = int'((capture_dr_time - start) / CORE_PERIOD);
    $display("MBIST STEP MBIST_STATUS 0x%010h captured %0d core_clk cycles after Update-IR", result[36:0], cycles);
  endtask

  initial begin
    bit [63:0] result;
    bit [63:0] probe_result;
    int cycles;
    int probe_cycles;
    int low;
    int high;

    $timeformat(-9, 1, " ns", 10);
    passed = 0;
    failed = 0;

    // Power up with every reset low, then release them
    $display("MBIST STEP power-up");
    repeat (10) @(posedge fab_clk);
    #0.37;
    fab_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (40) @(posedge fab_clk);
    check(reg_ack === 1'b0 && fab_q0_rd_ready === 1'b1 && fab_q3_wr_ready === 1'b1,
          $sformatf("fabric ports ready after reset (reg_ack %b q0 rd_ready %b q3 wr_ready %b)", reg_ack,
                    fab_q0_rd_ready, fab_q3_wr_ready));

    // Read IDCODE to show that the TAP works
    tck_on = 1;
    reset_by_tms();
    shift_dr(32, result);
    check(result[31:0] == ID_VALUE, $sformatf("IDCODE reads 0x%08h", result[31:0]));

    // Judge one run captured just inside the limit
    $display("MBIST STEP MBIST_RUN at %t", $realtime);
    attempt(LIMIT_CYCLES - 500, cycles, result);
    check(cycles <= LIMIT_CYCLES, $sformatf("status captured %0d core_clk cycles after Update-IR, limit %0d",
                                            cycles, LIMIT_CYCLES));
    check(result[0] === 1'b1, "done bit set");
    for (int k = 0; k < 36; k++)
      check(result[1 + k] === 1'b0, $sformatf("macro %0d passes", k));

    // Bound the test time by halving the capture point, each try a new run
    low = 0;
    high = cycles;
    while (result[0] === 1'b1 && high - low > 250) begin
      attempt((low + high) / 2, probe_cycles, probe_result);
      if (probe_result[0] === 1'b1)
        high = probe_cycles;
      else
        low = probe_cycles;
    end
    $display("MBIST STEP done rises between %0d and %0d core_clk cycles after Update-IR", low, high);
    $display("FIGURE mbist_cycles %0d", high);

    // Leave MBIST mode and check the ports come back
    repeat (40) @(posedge fab_clk);
    check(fab_q0_rd_ready === 1'b1 && fab_q3_wr_ready === 1'b1, "fabric ports ready after MBIST mode");

    $display("MBIST DONE %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(3 * LIMIT_CYCLES * CORE_PERIOD + 10000.0);
    $display("MBIST TIMEOUT at %t", $realtime);
    $finish;
  end

endmodule
