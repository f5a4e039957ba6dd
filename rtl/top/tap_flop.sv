// TAP flop with asynchronous reset
module tap_flop #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic d,
  output logic q
);

  logic q_n;

  // Reset through the set or the clear pin, as the value asks
  if (RESET_VALUE) begin : g_set
    DFFASRHQNx1_ASAP7_75t_R u_cell (
      .QN     (q_n),
      .D      (d),
      .RESETN (1'b1),
      .SETN   (reset_n),
      .CLK    (clk)
    );
  end else begin : g_clear
    DFFASRHQNx1_ASAP7_75t_R u_cell (
      .QN     (q_n),
      .D      (d),
      .RESETN (reset_n),
      .SETN   (1'b1),
      .CLK    (clk)
    );
  end

  assign q = ~q_n;

endmodule
