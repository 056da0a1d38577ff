// ============================================================================
// fct_scan_lockup.sv : scan lockup latches at a partition boundary
// ============================================================================

module fct_scan_lockup #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] scan_in,
  output logic [WIDTH-1:0] scan_out
);

  // Transparent while clk is low. The latches have no reset, because a
  // domain reset asserted during shift would break the chains.
  always_latch begin
    if (!clk) begin
      scan_out = scan_in;
    end
  end

endmodule
