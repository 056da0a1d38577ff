// ============================================================================
// fct_pll.sv : PLL black box, core clock from the reference
// ============================================================================

module fct_pll (
  input  logic       ref_clk,
  input  logic [7:0] fb_div,
  input  logic [3:0] ref_div,
  output logic       clk_out,
  output logic       lock
);
endmodule
