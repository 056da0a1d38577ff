// ============================================================================
// fct_tb.sv : self-checking top-level testbench of fct_top
// ============================================================================

`timescale 1ns/1ps

module fct_tb;

  import fct_tb_pkg::*;

  real   ref_period  = 6.4;
  real   pclk_period = 10.0;
  real   watchdog_ns = 40000.0;
  string test_name;
  bench  runs;

  fct_tb_if bus ();

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // A period_ns plusarg near 6.4 ns is the reference clock's
  function automatic real reference_period();
    real requested;

    if ($value$plusargs("period_ns=%f", requested) && requested > 6.3 && requested < 6.5)
      return requested;
    return 6.4;
  endfunction

  // The reference can be held high, as in shift mode without it
  initial begin
    bus.ref_clk  = 1'b0;
    bus.ref_hold = 1'b0;
    forever #(reference_period() / 2.0) bus.ref_clk = bus.ref_hold ? 1'b1 : ~bus.ref_clk;
  end

  // APB clock starts off a reference edge on purpose
  initial begin
    bus.pclk = 1'b0;
    #3.3;
    forever #(pclk_period / 2.0) bus.pclk = ~bus.pclk;
  end

  logic test_clk = 1'b0;
  logic scan_mode;

  initial begin
    #1.7;
    forever #5.0 test_clk = ~test_clk;
  end

  // In shift mode the test clock is the APB clock, so the APB master keeps
  // its timing while every domain runs on test_clk
  wire test_clk_pin = scan_mode ? bus.pclk : test_clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  // The classes write the interface and fire its drive event; this process
  // puts the values on the design's inputs, so that every input change
  // schedules the design's logic as a change made by a module would
  logic         core_rst_n    = 1'b0;
  logic         presetn       = 1'b0;
  logic [127:0] client0_data  = '0;
  logic [127:0] client1_data  = '0;
  logic [127:0] client2_data  = '0;
  logic [127:0] client3_data  = '0;
  logic [3:0]   client0_valid = '0;
  logic [3:0]   client1_valid = '0;
  logic [3:0]   client2_valid = '0;
  logic [3:0]   client3_valid = '0;
  logic         frm_fs        = 1'b0;
  logic         frm_pld       = 1'b0;
  logic [11:0]  paddr         = '0;
  logic         psel          = 1'b0;
  logic         penable       = 1'b0;
  logic         pwrite        = 1'b0;
  logic [31:0]  pwdata        = '0;
  logic [7:0]   scan_out;

  initial scan_mode = 1'b0;

  always @(bus.drive) begin
    core_rst_n    = bus.core_rst_n;
    presetn       = bus.presetn;
    client0_data  = bus.client0_data;
    client1_data  = bus.client1_data;
    client2_data  = bus.client2_data;
    client3_data  = bus.client3_data;
    client0_valid = bus.client0_valid;
    client1_valid = bus.client1_valid;
    client2_valid = bus.client2_valid;
    client3_valid = bus.client3_valid;
    frm_fs        = bus.frm_fs;
    frm_pld       = bus.frm_pld;
    paddr         = bus.paddr;
    psel          = bus.psel;
    penable       = bus.penable;
    pwrite        = bus.pwrite;
    pwdata        = bus.pwdata;
    scan_mode     = bus.scan_mode;
  end

  fct_top dut (
    .ref_clk         (bus.ref_clk),
    .pclk            (bus.pclk),
    .presetn         (presetn),
    .test_clk        (test_clk_pin),
    .core_rst_n      (core_rst_n),
    .client0_data    (client0_data),
    .client0_valid   (client0_valid),
    .client1_data    (client1_data),
    .client1_valid   (client1_valid),
    .client2_data    (client2_data),
    .client2_valid   (client2_valid),
    .client3_data    (client3_data),
    .client3_valid   (client3_valid),
    .frm_fs          (frm_fs),
    .frm_pld         (frm_pld),
    .frm_data        (bus.frm_data),
    .frm_dv          (bus.frm_dv),
    .frm_count       (bus.frm_count),
    .frm_count_valid (bus.frm_count_valid),
    .core_clk_out    (bus.core_clk_out),
    .paddr           (paddr),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .pwdata          (pwdata),
    .prdata          (bus.prdata),
    .pready          (bus.pready),
    .pslverr         (bus.pslverr),
    .scan_en         (1'b0),
    .scan_mode       (scan_mode),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    bus.core_rst_n    = 1'b0;
    bus.presetn       = 1'b0;
    bus.frm_fs        = 1'b0;
    bus.frm_pld       = 1'b0;
    bus.paddr         = '0;
    bus.psel          = 1'b0;
    bus.penable       = 1'b0;
    bus.pwrite        = 1'b0;
    bus.pwdata        = '0;
    bus.scan_mode     = 1'b0;
    bus.client0_data  = '0;
    bus.client1_data  = '0;
    bus.client2_data  = '0;
    bus.client3_data  = '0;
    bus.client0_valid = '0;
    bus.client1_valid = '0;
    bus.client2_valid = '0;
    bus.client3_valid = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    ref_period = reference_period();
    runs = new(bus, ref_period, pclk_period);
    runs.run(test_name);
  end

  // Long runs name their own limit
  initial begin
    real requested;

    if ($value$plusargs("watchdog_us=%f", requested))
      watchdog_ns = 1000.0 * requested;
    #(watchdog_ns);
    $display("ERROR watchdog expired at %.1f ns", $realtime);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
