// ============================================================================
// fct_stream_pipe.sv : pipeline register for one port's stream
// ============================================================================

module fct_stream_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] out_data,
  output logic         out_valid
);

  logic gated_clk;

  // Clocked only when a requested word arrives
  fct_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_data  <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data  <= in_data;
      out_valid <= in_valid;
    end
  end

endmodule
