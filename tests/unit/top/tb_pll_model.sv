// ============================================================================
// tb_pll_model.sv : checks of the behavioural PLL model
// ============================================================================

`timescale 1ns/1ps

module tb_pll_model;

  logic       ref_clk;
  logic [7:0] fb_div;
  logic [3:0] ref_div;
  logic       clk_out;
  logic       lock;
  int         errors;

  fct_pll u_pll (
    .ref_clk (ref_clk),
    .fb_div  (fb_div),
    .ref_div (ref_div),
    .clk_out (clk_out),
    .lock    (lock)
  );

  initial begin
    ref_clk = 1'b0;
    forever #3.2 ref_clk = ~ref_clk;
  end

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors = errors + 1;
      $display("FAIL: %s", message);
    end
  endtask

  // Mean output period over 200 rising edges
  task automatic measure(output realtime period);
    realtime start;
    @(posedge clk_out);
    start = $realtime;
    repeat (200) @(posedge clk_out);
    period = ($realtime - start) / 200.0;
  endtask

  task automatic ref_cycles_until_lock(output int cycles);
    cycles = 0;
    while (!lock && cycles < 100) begin
      @(posedge ref_clk);
      #0.1;
      cycles = cycles + 1;
    end
  endtask

  realtime period;
  int      cycles;
  int      edges;

  initial begin
    errors  = 0;
    fb_div  = 8'd34;
    ref_div = 4'd5;

    // Lock after 16 stable reference cycles
    ref_cycles_until_lock(cycles);
    $display("lock after %0d reference cycles", cycles);
    check(lock == 1'b1, "no lock at 34/5");
    check(cycles >= 16 && cycles <= 18, "lock time at 34/5");
    measure(period);
    $display("period at 34/5: %0.4f ns", period);
    check(period > 0.940 && period < 0.943, "period at 34/5");

    // Ratio change drops lock, the clock keeps running, then relocks
    @(negedge ref_clk);
    fb_div = 8'd32;
    @(posedge ref_clk);
    #0.1;
    check(lock == 1'b0, "lock kept after a ratio change");
    edges = 0;
    fork
      begin
        repeat (5) @(posedge ref_clk);
      end
      begin
        forever begin
          @(posedge clk_out);
          edges = edges + 1;
        end
      end
    join_any
    disable fork;
    $display("clock edges while unlocked: %0d", edges);
    check(edges > 25, "clock stopped while unlocked");
    ref_cycles_until_lock(cycles);
    check(lock == 1'b1, "no relock at 32/5");
    // The edge that sees the new ratio, then 16 stable cycles
    check(cycles + 6 == 17, "relock time at 32/5");
    measure(period);
    $display("period at 32/5: %0.4f ns", period);
    check(period > 0.999 && period < 1.001, "period at 32/5");

    if (errors == 0) begin
      $display("PASS tb_pll_model");
    end else begin
      $display("FAIL tb_pll_model: %0d errors", errors);
    end
    $finish;
  end

endmodule
