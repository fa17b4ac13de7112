// Clock select, clk0 when select is 0 and clk1 when it is 1
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 mux cell, so an AO22 with both select polarities forms one (select is static in each mode).
  INVx2_ASAP7_75t_L u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
