// Clock multiplexer
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Build the mux from kit cells. A mapped mux can add a consensus term that
  // keeps both clocks live whatever the select holds, which defeats case
  // analysis. The gate can cut a pulse short when the select changes, so the
  // select changes only while every SRAM port behind the mux has its enable
  // low, and the cut pulse stops at the closed clock gates.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (select),
    .A2 (clk1),
    .B1 (select_n),
    .B2 (clk0),
    .Y  (clk_out)
  );

endmodule
