// Clock multiplexer
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select changes only while the logic on both clocks is held in reset.
  assign clk_out = select ? clk1 : clk0;

endmodule
