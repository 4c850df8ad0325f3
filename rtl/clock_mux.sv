// Clock multiplexer wrapper

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // the kit has no mux cell, so the select is static and built from AO22
  logic select_func;

  INVx2_ASAP7_75t_L u_select_inv (
    .A  (select_test),
    .Y  (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
