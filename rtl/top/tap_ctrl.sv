// Test access port
module tap_ctrl
  import mdc_pkg::*;
(
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  input  logic [REVISION_BITS-1:0] revision,

  output logic        mbist_mode,
  input  logic        mbist_done,
  input  logic [35:0] mbist_fail
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_IDLE         = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'b1001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_next;
  logic        mode_next;
  logic [3:0]  ir_shift;
  logic [36:0] dr_shift;
  logic [36:0] dr_shifted;
  logic        done_sync;
  logic        tdo_next;
  logic        tck_n;

  // Follow the 1149.1 state diagram
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = jtag_tms ? TEST_LOGIC_RESET : RUN_IDLE;
      RUN_IDLE:         state_next = jtag_tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:        state_next = jtag_tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = jtag_tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:        state_next = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = jtag_tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = jtag_tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  // Select the instruction at Update-IR, or IDCODE in Test-Logic-Reset
  always_comb begin
    instruction_next = instruction;
    mode_next = mbist_mode;
    if (state == TEST_LOGIC_RESET) begin
      instruction_next = INSTR_IDCODE;
      mode_next = 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction_next = ir_shift;
      mode_next = ir_shift == INSTR_MBIST_RUN;
    end
  end

  // Keep the state, instruction and mode in flops that jtag_trst_n clears
  // without a clock
  for (genvar i = 0; i < 4; i++) begin : g_state
    tap_flop #(.RESET_VALUE(1'b1)) u_state (
      .clk     (jtag_tck),
      .reset_n (jtag_trst_n),
      .d       (state_next[i]),
      .q       (state[i])
    );

    tap_flop #(.RESET_VALUE(INSTR_IDCODE[i])) u_instruction (
      .clk     (jtag_tck),
      .reset_n (jtag_trst_n),
      .d       (instruction_next[i]),
      .q       (instruction[i])
    );
  end

  tap_flop #(.RESET_VALUE(1'b0)) u_mode (
    .clk     (jtag_tck),
    .reset_n (jtag_trst_n),
    .d       (mode_next),
    .q       (mbist_mode)
  );

  // Bring the test result into the TCK domain
  sync_cell u_done_sync (
    .clk      (jtag_tck),
    .data_in  (mbist_done),
    .data_out (done_sync)
  );

  // Capture and shift the instruction register
  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {jtag_tdi, ir_shift[3:1]};
    end
  end

  // Capture and shift the data register of the instruction
  always_comb begin
    dr_shifted = {1'b0, dr_shift[36:1]};
    case (instruction)
      INSTR_IDCODE: dr_shifted[31] = jtag_tdi;
      INSTR_MBIST_STATUS: dr_shifted[36] = jtag_tdi;
      default: dr_shifted[0] = jtag_tdi;
    endcase
  end

  always_ff @(posedge jtag_tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE: dr_shift <= {5'd0, revision, IDCODE_VALUE[REVISION_LSB-1:0]};
        INSTR_MBIST_STATUS: dr_shift <= {done_sync ? mbist_fail : 36'd0, done_sync};
        default: dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Drive TDO from the falling edge, and hold it low outside the shift states
  always_comb begin
    case (state)
      SHIFT_DR: tdo_next = dr_shift[0];
      SHIFT_IR: tdo_next = ir_shift[0];
      default: tdo_next = 1'b0;
    endcase
  end

  assign tck_n = ~jtag_tck;

  tap_flop #(.RESET_VALUE(1'b0)) u_tdo (
    .clk     (tck_n),
    .reset_n (jtag_trst_n),
    .d       (tdo_next),
    .q       (jtag_tdo)
  );

endmodule
