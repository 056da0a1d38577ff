// ============================================================================
// fct_checks_arm : arms a unit's assertions once its reset has been seen low
// ============================================================================
//
// The state before the first reset is whatever power-up left, so a unit's
// assertions are disabled until rst_n has been low on a clock edge (design
// review DR-27). The register has no reset and no logic reads it, so
// synthesis removes it with the assertions.

module fct_checks_arm (
  input  logic clk,
  input  logic rst_n,
  output logic armed
);

  initial armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end
  end

endmodule
