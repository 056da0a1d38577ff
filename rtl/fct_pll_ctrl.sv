// ============================================================================
// fct_pll_ctrl.sv : PLL divider register in the reference domain
// ============================================================================

module fct_pll_ctrl
  import fct_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apply_request,
  input  logic [11:0] committed_divider,
  output logic        apply_acknowledge,
  output logic [7:0]  fb_div,
  output logic [3:0]  ref_div
);

  logic request_seen;

  // ==========================================================================
  // Apply request
  // ==========================================================================

  fct_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (apply_request),
    .sync_out (request_seen)
  );

  // ==========================================================================
  // Divider register
  // ==========================================================================

  // Every bit loads on one edge, so the PLL never sees a ratio that was not
  // written; the committed copy is held until the acknowledgement returns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_div            <= RESET_FB_DIV;
      ref_div           <= RESET_REF_DIV;
      apply_acknowledge <= 1'b0;
    end else if (request_seen != apply_acknowledge) begin
      fb_div            <= committed_divider[11:4];
      ref_div           <= committed_divider[3:0];
      apply_acknowledge <= request_seen;
    end
  end

endmodule
