// ============================================================================
// fct_reset_sync.sv : reset synchronizer with synchronous assertion
// ============================================================================

module fct_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic retimed;

  // Asynchronous clear, kept off the scan chains
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain flops so that assertion reaches the domain on a clock edge too,
  // never inside the setup window of the registers it resets
  always_ff @(posedge clk) begin
    retimed <= stage2;
    rst_n   <= retimed;
  end

endmodule
