// ============================================================================
// fct_clock_mux.sv : functional or test clock select
// ============================================================================

module fct_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select_test,
  output logic clk_out
);

  logic select_functional;

  // Kit cells keep the clock path fixed through synthesis; the select is static
  INVx1_ASAP7_75t_R u_select_inv (
    .A  (select_test),
    .Y  (select_functional)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (functional_clk),
    .A2 (select_functional),
    .B1 (test_clk),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
