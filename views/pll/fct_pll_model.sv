// ============================================================================
// fct_pll_model.sv : behavioural PLL model for simulation
// ============================================================================

`timescale 1ns/1ps

module fct_pll (
  input  logic       ref_clk,
  input  logic [7:0] fb_div,
  input  logic [3:0] ref_div,
  output logic       clk_out,
  output logic       lock
);

  localparam int LOCK_CYCLES = 16;

  bit          measured;
  realtime     last_edge;
  realtime     ref_period;
  realtime     half_period;
  realtime     next_edge;
  logic [11:0] divider;
  int          stable_cycles;

  initial begin
    clk_out       = 1'b0;
    lock          = 1'b0;
    measured      = 1'b0;
    last_edge     = 0.0;
    ref_period    = 0.0;
    half_period   = 0.5;
    next_edge     = 0.0;
    divider       = '0;
    stable_cycles = 0;
  end

  // ==========================================================================
  // Reference period and lock
  // ==========================================================================

  always @(posedge ref_clk) begin
    if (measured) begin
      ref_period = $realtime - last_edge;
    end
    measured  = 1'b1;
    last_edge = $realtime;

    // Any change of ratio, or a ratio that cannot run, restarts acquisition
    if ((^{fb_div, ref_div} === 1'bx) || (fb_div == 8'd0) || (ref_div == 4'd0)) begin
      stable_cycles = 0;
      lock          = 1'b0;
    end else if ({fb_div, ref_div} != divider) begin
      divider       = {fb_div, ref_div};
      stable_cycles = 0;
      lock          = 1'b0;
    end else if (stable_cycles < LOCK_CYCLES) begin
      stable_cycles = stable_cycles + 1;
    end

    if ((stable_cycles == LOCK_CYCLES) && (ref_period > 0.0)) begin
      lock = 1'b1;
    end

    if ((divider[11:4] != 8'd0) && (divider[3:0] != 4'd0) && (ref_period > 0.0)) begin
      half_period = ref_period * divider[3:0] / divider[11:4] / 2.0;
    end
  end

  // ==========================================================================
  // Output clock
  // ==========================================================================

  // Keeps running while unlocked, at the last ratio it was given. Edges are
  // kept on the ideal time grid, so the 1 ps rounding of each half period does
  // not accumulate (34/5 alternates 470 and 471 ps for a 941.18 ps mean).
  always begin
    next_edge = next_edge + half_period;
    if (next_edge < $realtime) begin
      next_edge = $realtime;
    end
    #(next_edge - $realtime);
    clk_out = ~clk_out;
  end

endmodule
